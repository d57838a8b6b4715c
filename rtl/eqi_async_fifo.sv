// ============================================================================
// eqi_async_fifo.sv
// Gray-coded FIFO between two asynchronous clocks
// ============================================================================

module eqi_async_fifo #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 1
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  // a full FIFO's write pointer differs from the read pointer in its top two Gray bits
  localparam logic [PTR_W-1:0] FULL_FLIP = PTR_W'(3) << (PTR_W - 2);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    for (int i = 0; i < PTR_W; i++) begin
      bin[i] = ^(gray >> i);
    end
    return bin;
  endfunction

  logic [PTR_W-1:0]            wr_gray;
  logic [PTR_W-1:0]            wr_bin;
  logic [PTR_W-1:0]            rd_gray_wr;
  logic [PTR_W-1:0]            rd_gray;
  logic [PTR_W-1:0]            rd_bin;
  logic [PTR_W-1:0]            wr_gray_rd;
  logic                        push;
  logic                        pop;
  logic [DEPTH-1:0][WIDTH-1:0] words;

  // ---------------------------------------------------------------- write side
  assign wr_bin   = to_bin(wr_gray);
  assign wr_ready = wr_rst_n && (wr_gray != (rd_gray_wr ^ FULL_FLIP));
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (push) begin
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    eqi_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && (wr_bin[ADDR_W-1:0] == ADDR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_data;
    end

    assign words[i] = word_q;
  end

  // ---------------------------------------------------------------- read side
  // A word is read only after the write pointer that covers it has been
  // synchronized, so the held word is stable while it is selected.
  assign rd_bin   = to_bin(rd_gray);
  assign rd_valid = rd_rst_n && (rd_gray != wr_gray_rd);
  assign rd_data  = words[rd_bin[ADDR_W-1:0]];
  assign pop      = rd_pop && rd_valid;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (pop) begin
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  // ---------------------------------------------------------------- pointer synchronizers
  for (genvar b = 0; b < PTR_W; b++) begin : g_sync
    eqi_sync u_wr_to_rd (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .async_in (wr_gray[b]),
      .sync_out (wr_gray_rd[b])
    );

    eqi_sync u_rd_to_wr (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .async_in (rd_gray[b]),
      .sync_out (rd_gray_wr[b])
    );
  end

endmodule
