// ============================================================================
// eqi_sram_2p.sv
// 128x64 two-port macro with write mask
// ============================================================================

module eqi_sram_2p
  import eqi_pkg::*;
(
  input  logic              clk,

  input  logic              rd_en,
  input  logic [ROW_W-1:0]  rd_addr,
  output logic [WORD_W-1:0] rd_data,

  input  logic              wr_en,
  input  logic [ROW_W-1:0]  wr_addr,
  input  logic [WORD_W-1:0] wr_data,
  input  logic [WORD_W-1:0] wr_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
