..
   ============================================================================
   design_review.rst
   Review findings on the plan and what covers them
   ============================================================================

==============================
Mudstone-EQI Design Review
==============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. The
table below lists each fault that was shown with a failing case, its
severity, the fix now in the Design Plan and the Interface Specification, and
the test or run that covers it. Testbench runs are named by their plusargs
(``test=migration``), and Murphi counterexamples by the rule that
``make model-cases`` turns off.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
O1    A descriptor whose map read is         serious   Every map write that a descriptor's read    ``test=migration`` (one flow on every
      sampled with the migration write                 did not see is forwarded to it, same-cycle  cycle across a migration, order checked
      took the old lane and overtook the               writes included, until it leaves MAP        at the queue-manager model); model rule
      trigger                                                                                      same-cycle forwarding
O2    An older descriptor took the new       serious   A migration write is forwarded only to its  ``test=migration`` and ``test=reclaim``
      queue before its hold, and a revert              trigger and younger descriptors, a revert   (a descriptor of the flow in every stage);
      missed the descriptor in MAP                     to every descriptor not yet sent            model rule migration only to younger
O3    A queue just allocated looked idle     serious   Allocation counts as use, and the idle      ``test=reclaim`` (pool empty, one queue
      and was reclaimed at once                        count is never below 4                      freed, immediate migration); model rule
                                                                                                   allocation as use
O4    The hold bit reached the pins one      moderate  The hold output register loads from the     Every run (assertion that no descriptor
      cycle after the first descriptor                 next state of the hold bits                 leaves for a queue before its hold bit)
O5    Epoch tags wrapped at full rate and    serious   Per-set epoch flags cleared by the tick;    ``test=epoch`` (full rate across many
      an old count came back                           the tick also zeroes counts in flight       ticks with a quiet flow near the
                                                                                                   threshold); model rules tick zeroes in
                                                                                                   flight, first-of-epoch marking
L1    A reset of the management domain       serious   Only a core reset ignores descriptors and   ``test=mgmt_reset`` (reset in mid-traffic,
      alone dropped descriptors                        dequeue events                              descriptor and beat in the first cycle
                                                                                                   after)
L2    Dequeue events after a core reset      serious   Counters stop at zero, such events are      ``test=core_reset`` (reset in mid-traffic,
      wrapped the counters and held a                  dropped and counted, the queue manager is   then dequeue events for queues at zero)
      queue for good                                   reset with the core domain
L3    Same as O3                             serious   As O3                                       As O3
L4    Same as O5                             serious   As O5                                       As O5
L5    Four idle owners closed a set to new   moderate  An owner of an idle queue is a victim by    ``test=reclaim`` (four idle owners in one
      heavy flows                                      count, and its queue returns to the pool    set and a new heavy flow)
L6    A dedicated queue above 16 had no      moderate  The hold mask is ``DEDICATED_QUEUES``       Lint and elaboration at 12, 16 and 24
      hold bit                                         bits a port                                 queues
L7    A ring write to the map bypassed the   moderate  The ring reaches registers only             Register map, Interface Specification
      pool, drain and hold                                                                         section 5.2; ``test=registers``
B1    The latency was 8 cycles, with no      serious   MAP loads the partition output register     ``test=workload`` (FIGURE latency_cycles,
      reserve                                          directly, so the latency is 7               goal at most 8)
B2    The UPD loop did not close at SS       serious   Sums and threshold tests are computed       Placed timing of ``eqi_port`` at SS in
                                                       beside the match, which only selects        the trial-netlist run record
B3    The plan fixed no clock structure      moderate  One balanced top tree, partition clock      Flat timing across the hierarchy (first
      across the levels                                pins driven early by a 250 ps budget        full pass, not yet run)
B4    Partition M6 pins could not meet the   moderate  Vertical M7 straps over each partition      Power grid of the top; grid and ir in the
      top's M8 mesh                                    join M8 to M6                               first full pass, not yet run
B5    The west-strip rule failed for wider   moderate  Strips sized by 20 + 2(w - h), else the     Floorplan check script in CI
      partitions                                       west strip grows
====  =====================================  ========  ==========================================  ==========================================

2. Second review
================

A second reading of the plan found the cases below. Each was turned into a
test or check and run on the design.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix or outcome                              Covered by
====  =====================================  ========  ==========================================  ==========================================
S1    A new flow evicts an idle owner while  serious   A queue whose owner was hit by the          ``test=reclaim`` (second review case 1);
      that owner's packet is in MAP, so the            descriptor now in MAP counts as busy        model rule busy after a hit
      packet lands in a pooled queue
S2    Reclaim and an eviction both need the  serious   UPD has priority, the revert waits in a     ``test=reclaim`` (second review case 2)
      map's single write port in one cycle             register, is forwarded, and is cancelled
                                                       when UPD rewrites its lane
S3    The top's IR-drop check had no         serious   The top's drop analysis takes each          ``grid`` and ``ir`` of ``eqi_top`` in the
      current for the partitions                       partition's power from its own signed-off   first full pass, not yet run
                                                       run
S4    After a management reset an old        serious   The ring master drops responses to          ``test=mgmt_reset`` (a read of port 7 cut
      response answered a new request                  requests from before the reset, and         by a two-cycle reset)
                                                       ``mgmt_in_ready`` stays low until none is
                                                       left
S5    One hash in two classes shared an      serious   The class is part of the stored signature   ``test=migration`` (review case 5); model
      entry, and a migration drained the               and of the match                            rule class in the match
      wrong class queue
====  =====================================  ========  ==========================================  ==========================================

3. Review of the clock tree and power grid at RTL freeze
========================================================

The clock tree of the top and its power grid were changed after RTL freeze,
and the changed sections of the Design Plan (4.1, 5.3 and 5.4) were read
against the requirements by a reviewer who had no part in them. The cases
worked were the drop budget, the tree's arrival at a partition register and
at a top port register, and hold at FF. The findings are listed below.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix or outcome                              Covered by
====  =====================================  ========  ==========================================  ==========================================
C1    A hand estimate of spreading from a    serious   The analysis was seen to carry the whole    ``ir`` of ``eqi_top`` and ``make ir-map``
      16 um pad (about 6 mV) exceeds the               load (459 mW, 81 mA through one             in the final run; the gap stays open
      M9 drop that the analysis shows                  partition's V6 cuts). The gap is stated
      (2.2 to 2.9 mV in run r04a)                      in section 5.4 and not explained
C2    "No layer is near its budget" while    moderate  Text corrected; the core-wide M5, M6 and    ``make ir-map`` lists each layer's worst
      the top cells' rails take 2.9 of                 M7 straps that feed channel cells are       anywhere
      3.0 mV, and the feed of channel                  stated
      cells was not stated
C3    The partition's load is spread evenly  moderate  Not fixed. A per-segment current from the   Open, listed in the README
      along its pins, although the nine                partition's own drop run would serve; the
      register files at its edges draw                 weakness is stated in section 5.4
      three quarters of it
C4    The top's share grew from 1.5% to      minor     No change: the shares are the               Lock check of the sign-off
      2.0% at freeze although 0.78% would              specification's limits, changed with the
      pass 1.5%                                        outlines at RTL freeze
C5    Macro power 53 mW against 9 x 4.7 mW;  minor     Corrected to 42.4 mW from the partition's   Document
      percentages rounded down                         power report; 3.63%, 3.33%, 0.79%
C6    The M9 phase cannot hold at every      minor     The drift (0.08 um a column, 0.64 um over   ``make ir-map``
      bump, as 50 um is 8.01 pitches                   the die) is stated
C7    Two insertion figures (tree 178 to     moderate  The routed arrivals are given by the flat   ``flat-timing`` in the final run
      191 ps, view arcs 128 to 158 ps) give            timing script: run r04d top registers
      partition registers up to 68 ps                  414.1 to 452.5 ps, partition registers
      before a top register                            401.9 to 439.5 ps, means 7.6 ps apart;
                                                       paths across the edge are timed flat
C8    "Shares no clock path" is false, so    moderate  Text corrected: the timer gives no          Hold reports of the input ports at SS
      the 45 ps derate spread is a ceiling             common-path credit to a port timed from a   and FF
                                                       reference register (0.0 ps in its
                                                       reports), which is the reading that
                                                       sign-off applies
C9    Hold at FF not worked; early clocking  moderate  FF need and hold time stated. Early input   Open, listed in the README
      dismissed though 60 ps covers most of            registers with chains reordered were not
      the need                                         tried again
====  =====================================  ========  ==========================================  ==========================================

4. Review of release 1.1
========================

The change of release 1.1 (Interface Specification, sections 4.3, 4.7, 5.2,
6.1 and 7) and the ECO plan (Release 1.1 ECO, sections 2 to 4) were read
against the requirements in a review kept apart from their writing, before
the ECO was run. The cases worked were a ``THRESHOLD`` write beside a migrating
descriptor, the last free queue taken in the cycle of the write, an owner
when migration is turned off, a core reset while ``THRESHOLD`` is zero, a
management reset during the write, scan, and the ECO method and its bounds.
The findings are listed below.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix or outcome                              Covered by
====  =====================================  ========  ==========================================  ==========================================
E1    The new behaviour needs all 28         serious   The bits of a register share a bias in      ``equiv`` of ``eqi_port_eco``; a patch
      ``THRESHOLD`` bits at zero, which                each word, so whole words are zero in       found on random patterns alone failed it
      uniform random patterns almost                   about 5% of the patterns, and each point    (159 registers), run record r07
      never give, so the cone finder                   of change is also checked on a second
      would miss the changed endpoints                 set in which ``THRESHOLD`` is held at
                                                       zero. The sign-off's equivalence check
                                                       proves the result
E2    Walking back from every changed        serious   The ECO moves one routed net instead: the   ``slack`` and the goals of
      register rebuilds the tail of the                net takes X OR NOT ``migrate_on``, where    ``eqi_port_eco``
      UPD decision (994 cells) after the               the patched synthesis also computes that
      loop's sum and compare                           value. 10 cells, none on the loop
E3    A bound of twice the cone's 10 nets    moderate  The net bound counts the cut points and     Goals of ``eqi_port_eco``
      fails for the intended patch, whose              the moved pins: 39 nets, bound 78
      inputs alone touch 28 nets
E4    Scan inputs (SI, SE) of registers      moderate  No change: only D with ``scan_en`` held     ``eco-scan-shift`` through all 70 chains
      could count as changed endpoints                 at zero, clock-gate enables, macro inputs
      and rewire the chains                            and output ports are endpoints
E5    With the response held back, a         moderate  Section 4.3 states the window from the      Bench run ``threshold_edge``
      descriptor long before the response              write's data beat to 32 cycles after the
      sees the new value, which "within 32             response header
      cycles of the response" does not
      allow
E6    A management reset during the write    minor     Section 6.2 states that such a request      Document
      has no stated outcome                            may or may not be performed and is read
                                                       back
E7    The frozen table leaves out scan       minor     The frozen check has no item for chain      ``eco-scan-shift``, ``grid`` and ``rtl``
      order, power grid and the wires of               order or for the wires of some nets only;   of ``eqi_port_eco``
      untouched nets; nothing proves the               the chains are flushed by the scan shift
      synthesis equal to the patched RTL               check and the grid by ``grid``. The
                                                       ``rtl`` check proves the ECO'd netlist
                                                       against the patched RTL
E8    A test that lowers ``IDLE_CYCLES``     moderate  Found while the tests of release 1.1 were   Bench runs ``threshold_off`` and
      while every queue is owned expects a             written. Each queue's idle time runs from   ``threshold_edge``, which send each
      reclaim at once; the design reclaims             the value at its last use, in releases 1.0  owner a descriptor after the write
      only after the old value has passed,             and 1.1. Section 4.5 now states it; the
      and section 4.5 did not say which                design is not changed
      value counts
====  =====================================  ========  ==========================================  ==========================================


5. Review of release 1.2
========================

The changed clock structure and hold plan of the top (Design Plan, sections
4.1 and 4.3, and Layout flow, section 5.2), with the trial figures of run
r08, were read against the requirements in a review kept apart from their
writing. Cases worked through: a scan path between an early and a balanced
register in both modes, a partition input pin at FF fed from an early
register, the management stream's registers and crossings, and shift mode.
The table below lists the faults shown.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
H1    The clock-tree and global-route        moderate  None in release 1.2: the cells only move    ``make hold-cells`` of run r08 (711 of
      stages still read both corners in                between stages, and the routed repair       1,196 input-port cells at the routed
      one session, so an input end that                reads one corner a session and catches      repair). Open for a later release
      misses by 10 ps at FF reads about                them. Section 4.1 gives this reading as
      +0.5 ps there and is left to the                 the reason the routed repair adds most
      routed repair                                    input cells
H2    The routed margin of 10 ps lay 0.4 ps  minor     The margin is 11 ps, the largest shift      Sign-off hold of run r08
      under the largest measured shift                 rounded up (Layout flow, section 5.2)
      (10.4 ps), so an end repaired to
      exactly 10 ps could read -0.4 ps
H3    The margin was derived at FF alone,    minor     Section 5.2 gives the shift at SS alone     Sign-off hold at SS and flat timing of
      although hold is signed off at SS                too. At SS the input-port ends read up to   run r08
      too and the flat timing at partition             21.6 ps better in the repair than in
      pins was the old margin's reason                 sign-off, and their sign-off slack is
                                                       27 ps or more
H4    A settings comment said the offset     minor     The comment and section 4.1 now say that    None (text)
      lets the input registers meet hold               most input registers still take one cell
      without delay cells, against 1,196               at FF
      cells before 944 registers
H5    The port-window headroom at 75 ps      minor     Section 4.1 gives sign-off's port skew of   ``clocks`` of run r08
      rested on the flow's reading, while              the release layout at SS, TT and FF
      the 90 ps figure was sign-off's
H6    The tree table of section 4.1 still    minor     The table gives the release 1.2 tree        Layout figures of run r08
      gave release 1.0's arrivals and a
      20 ps register spread
H7    A change of the routed repair's        minor     The sessions are a word of the stage's      Rebuild of the dev tree after the change
      corner sessions left the stage's                 input hash
      hash, and so its database, unchanged
H8    Section 5.2 cited a run record that    minor     Run r08's record is written with the        Run r08 record
      did not exist yet                                release run
====  =====================================  ========  ==========================================  ==========================================

6. Review of release 2.0
========================

The 1 GHz changes of the Design Plan (sections 1, 4.1, 4.3, 5.5, 6, 6.1 and
7.1), with the trial figures of run r09, were read against the requirements
in a review kept apart from their writing. Cases worked through: the UPD
loop with back-to-back descriptors of one set, a port register at each
corner against the 50 ps window, a scan path through a spare flip-flop in
shift mode, and the static drop at the 1 GHz power. The loop met 1.000 ns by
25 ps or more with no RTL change, the window held at every corner with the
figures given, and the drop scaled to 1 GHz stays within both shares. The
table below lists the faults shown.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
G1    Section 5.5 said the tie net holds     serious   The text gives the connections as built:    Scan shift through every chain of both
      every input of the spares, so a spare            the tie holds the gates' inputs and the     levels with the spares (make scan-shift-
      flip-flop's scan input and enable                flip-flops' data inputs; clock, scan        port, scan-shift-top)
      would be low and shift would load                enable, scan input and output are on
      zeros into its chain                             core_clk, scan_en and the chain
G2    A west-strip spare flip-flop moved to  moderate  Section 5.5 states that such a change must  None: open for the first ECO that uses a
      a mgmt_clk leaf would stay in a                  also take the flip-flop out of its chain    west-strip flip-flop
      core_clk chain and break shift hold              and join its neighbours. No mgmt_clk spare
      by some 300 ps, which no check                   flip-flop is added in release 2.0
      between the clocks reports
G3    The FF hold margin of 14 ps stood 1    moderate  The cause was found (the reference          Sign-off hold at FF and the end-by-end
      ps over a shift read on the worst                register chosen before extraction); the     shift on the release layout
      ends only                                        repair reads the constraints again and the
                                                       margin is 7 ps from an end-by-end shift of
                                                       6.4 ps at most (section 6.1)
G4    The partition's insertion delay was    moderate  Section 4.1 gives the arcs of release 2.0   Flat timing of the pipe at SS and FF on
      given as 128/158, 167, 171-186 ps and            and section 6 sign-off's mean latency       the release run
      a 250 ps budget, so a crossing's hold            beside the budget
      loss could not be worked out
G5    Section 7.1 said synthesis grew the    moderate  None needed: the floorplan rules measured   Floorplan rules of both levels (CI and
      outline at 1 GHz, yet gave no                    52.1% with the spares, under the 53% start  sign-off)
      starting utilization for the frozen
      outline
G6    The hold estimate of section 4.1 used  minor     The text gives 447 ps and 45 ps of derate   Hold cells of the release run
      release 1.0's 390 ps latency                     spread for release 2.0
G7    The offset bound of about 90 ps        minor     Restated as twice the window less each      Port skew of the release run at every
      fitted neither period                            group's spread                              corner
G8    The ring budgets were said to shrink   minor     The text gives the two shares (70 and 106   None (text)
      in proportion, which they do not                 ps)
G9    The shift row of the partition         minor     The inside figure is 5.965 ns               None (text)
      budgets added to 10.0 ns with no
      uncertainty
G10   A top island holds one inverter,       minor     None: a second inverter is taken from a     None
      which the mux cell's select takes, so            neighbouring island, at the cost of a
      a fix that needs both cannot be made             longer wire
      from one island
====  =====================================  ========  ==========================================  ==========================================

7. Review of release 2.0.1
==========================

The change of the port budgets' reference is an architecture change, so the
changed sections (Integration Notes, section 4, and Design Plan, sections
4.1 and 6) and the diagnosis of Run r11 were read against the requirements
in a review kept apart from their writing, for about ten minutes. Cases
worked through: the reference register at each corner in the top alone and
in the flat run, a chip register balanced to the defined arrival launching
into an input-port register at FF, an output-port register against the
chip's capture at SS, and the partitions' clock pins driven 10 ps earlier or
later. The reference registers of both analyses agreed at both corners, and
the arithmetic of the diagnosis held. A claim that the timer captures an
output at the reference's late arrival for setup was refuted by a full
clock report of ``desc_out_data[5]`` at SS on the development build, which
captures at the early arrival (1,417.5 ps, with 16.6 ps of common-path
credit against the launching register) and checks hold at the late one. The
table below lists the faults shown.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
J1    Section 4 of the Integration Notes     moderate  The section gives the hand-off numbers as   ``make handoff``: every timing session of
      said each hand-off port delay is the             built: inputs add the reference's late      the hand-off constraints within 1 ps of
      budget plus the reference arrival,               (maximum) and early (minimum) arrival,      the sign-off constraints
      which for an output would ask 1,037.6            outputs subtract its early (maximum) and
      ps at SS and a minimum of +295.1 ps              late (minimum) arrival less the credit
      at FF
J2    A chip register balanced to the mean   moderate  The table of section 4 lists the            Hold and setup of the top's sign-off at
      (295.1 ps at FF) launches 21.8 ps                reference's early and late arrival beside   the input ports (run r12). The chip times
      after the early arrival that sign-off            the mean, and the section states that the   its own paths
      launches from (273.3 ps), and the                block was timed from them and that the
      chip's derate on its own clock branch            chip's derates on clock paths it does not
      not shared with the block's pin                  share with the block's pin are its own
      (hold slack 9.6 - 0.1P ps for P ps of
      branch) is nowhere assigned
J3    Registers tied near the mean can       minor     The flat timing fails where its reference   Flat timing of the release run and self-test
      launch a few ps apart, as their early            register launches more than 0.5 ps from     case ``flat_other_reference``
      and late spreads differ (sign-off                sign-off's, early or late
      took ``epoch_cycles[24]``, the flat
      run ``epoch_cycles[12]``, at FF)
J4    The notes said no partition register   minor     The text says no function port path: the    Flat timing of the pipe in shift mode
      is on a port path, but the scan ports            scan ports reach the partitions' chains
      reach the partitions' chains                     and are timed in shift
J5    The partition budgets split 965 ps     moderate  None: the partitions' registers lie 13.9    Flat timing of the pipe (edge setup and
      between the levels as if both                    ps ahead of the top's at SS, inside the     the arrival check at 30 ps)
      registers saw one arrival, so a top-             flat arrival bound of 30 ps, and the
      to-partition path has 13.9 ps less               worst edge path keeps over 100 ps at SS
      than budgeted, 23.9 ps with the
      partition pins 10 ps earlier
J6    The reference follows the partition's  minor     The release record compares the reference   Run r12 against run r10
      insertion delay, to which the top's              arrivals with the previous release
      tree is balanced, so a partition
      change moves the chip's target
J7    The hand-off constraints take the      moderate  None in release 2.0.1: section 4 gives the  ``make handoff`` of run r12 (files agree
      reference on the router's extraction,            offsets, and the files are consistent with  with the handed-off SPEF within 1 ps)
      whose clock arrivals at the top lie              the handed-off SPEF. Writing them from
      6.9 to 9.4 ps earlier than sign-off's            sign-off's parasitics, with that SPEF
      (run r12's files against the table of            handed off, would make both one
      section 4)
====  =====================================  ========  ==========================================  ==========================================

Rows J1 to J6 come from the review. Row J7 was found afterwards, in the
hand-off files of run r12.

8. Review of release 2.1
========================

The metal-only ECO of release 2.1 was reviewed apart from its writing, for
about ten minutes, from the requirements, the change of the Interface
Specification (revision 2.1, sections 3.3 and 4.7), the patches and the ECO
scripts. Cases worked through:

1. A flush event in the cycle of a migration's drain copy of the same class
   queue. The flush is dropped at the registered dequeue valid of IN_P, so
   it reaches no drain, depth or hold logic, and the drain copy goes on as
   in release 2.0.1. No fault. Covered by the flush cases of the
   ``core_reset`` run.
2. A flush for a queue number of 8 + DQ or above. It is dropped before the
   range check, so ``DEQ_DROPPED`` does not count it. No fault. The bench
   sends queue 31, the highest that the 5-bit field carries, as 8 + DQ is 32
   with DQ = 24 (Release 2.1 ECO, section 1).
3. A flush in the first cycle after the core reset ends. The dequeue valid
   register is held at zero by the synchronous reset and the flush term is
   ahead of it, so the first event after reset is judged like any other. No
   fault. Covered by the ``core_reset`` run.
4. A used spare flip-flop in scan shift. The patch uses no flip-flop, so
   every chain keeps its cells. No fault. Covered by the scan shift
   simulation of the changed netlist (8 chains, 3,313 flops).
5. Hold at FF on the new path from the top's input register. The top drives
   the flush pin from its input register through buffers and one inverter,
   and the patch adds the port buffer and the NOR2 inside the partition.
   Timed at the top with the changed partition's views, the worst hold at FF
   on that path was +91.8 ps. No fault. Covered by the top's ECO sign-off.
6. A neighbour's wire moved by the router onto a held layer. The router sees
   every net that is not changed as fixed metal, and only the changed nets'
   routes are spliced back, so no other wire can move. The frozen check of
   the partition holds V5 and M6 and counts the rerouted nets against the
   bound of 7. No fault.

The table below lists the faults shown.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
K1    The flush pin met the patch's NOR2     minor     The script takes the spare BUFx2 nearest    The partition's ECO sign-off (electrical
      with no buffer, unlike every other               the flush pin as its port buffer (Release   check of port buffers), and the top's ECO
      input port, and the top had not been             2.1 ECO, section 2.2); 7 nets are routed    sign-off on the changed views
      timed with the changed views. The                again, and the bound is 7
      first whole ECO sign-off of the
      partition failed its port-buffer item
K2    A hold buffer on the new signal        moderate  The script lifts ``dont_touch`` around      ``make eco-hold-loop``: with a hold margin
      disconnects a pin of a spare that the            every pin move and sets it again            of 40 ps the script takes two spare
      script had marked ``dont_touch``,                                                            buffers (estimated hold 27.2, 37.8 and
      which stops the script. Latent: this                                                         58.3 ps) and ends
      ECO needs no hold buffer
K3    The held copy writes every other net   minor     Held wires of nets with a wider spacing     The round's gate on router markers: 0 on
      with the LEF's spacing, so the clock             rule are grown by the extra spacing, and    the changed nets; a list that names the
      trunks' double spacing was lost and a            only markers on the changed nets stop the   clock trunk ``clknet_0_core_clk`` fails
      changed net could be routed at the               ECO                                         with 107. The sign-off's routing check
      LEF's spacing beside a trunk. With                                                           holds nets with a non-default rule to the
      the rule restored, the router left no                                                        LEF's spacing only, so it does not cover
      marker on a changed net                                                                      this
====  =====================================  ========  ==========================================  ==========================================

Rows K1 to K3 come from the review and were fixed before the ECO's sign-off
runs.

9. Review of release 2.2
========================

Release 2.2 changes the partition's RTL: the migration flag is registered
with the threshold test at RDQ, and the depth and drain counters are wider.
The change was reviewed apart from its writing, from the requirements, the
Design Plan and the change of the Interface Specification, with the figures
of the partition's development build. Cases worked through with no fault:

1. ``THRESHOLD`` written from zero to a non-zero value, back to zero and
   between two non-zero values, with a descriptor in RD, RDQ and UPD at the
   edge at which the write lands. The migration flag, the threshold gap and
   the length flag load at one edge under one clock gate, so a descriptor
   takes one value. Covered by the case added to ``test=threshold_edge``.
2. A write during a core reset and in the first cycle after it. The
   register's gate holds ``THRESHOLD`` at its reset value, and the flag,
   which has no reset, is loaded by the first descriptor before that
   descriptor reaches UPD.
3. An allocation refused by the one-every-two-cycles rule while the write
   lands. The flag is taken per descriptor, and a refused flow migrates at
   its next descriptor once migration is on.
4. A depth counter at zero and at its maximum with a send and a dequeue in
   one cycle, a drain copy with a dequeue in the same cycle, and a flush
   event beside each. Every outcome is that of section 4.6 and 4.7 of the
   Interface Specification.
5. The reworded rules of the Interface Specification (idle time, reclaim
   decision, ``RECLAIMS`` on an eviction and reclaim of one queue, the
   statistics' timing, the read's sampling, and ``mgmt_in_ready`` in a core
   reset), checked against the RTL.
6. The ring's read data as an AND-OR of exclusive selects, which equals the
   chain of ifs that it replaces.
7. Latency: no stage is added, so it stays at 7 cycles.

The table below lists the faults shown.

====  =====================================  ========  ==========================================  ==========================================
Ref   Failing case                           Severity  Fix                                         Covered by
====  =====================================  ========  ==========================================  ==========================================
L1    With 32-bit counters the partition's   serious   The counters are 21 bits wide, the widest   The floorplan check of CI: 54.7% at the
      cells took 60.7% of its frozen core              that the outline holds (22 bits gave        start of placement
      with the macros at the start of                  55.2%), and the Interface Specification,
      placement, against 53% and the                   section 4.5, gives the deepest queue
      floorplan check's 2% either way                  (2,097,151 descriptors)
L2    The global-route gate's margin of 5    moderate  None needed if sign-off reads at least      The stage-gate script of the release run
      ps could fall below that stage's                 the global-route slack less 5 ps
      shift to sign-off
L3    No bench case failed on release 2.1's  moderate  A case for each fault, on every port in     ``test=threshold_edge`` and
      RTL for either fault: no case wrote              mid-traffic: a write from zero with a new   ``test=epoch`` fail on release 2.1's RTL
      ``THRESHOLD`` from zero with traffic             flow in every cycle, and a class queue of
      through the window, and none grew a              65,545 descriptors with a flow migrating
      queue past 65,535                                from it
L4    The deepest queue was stated as the    minor     Section 4.5 states the bound as the port    None: the counters' maximum cannot be
      queue manager's occupancy, while the             counts the queue, descriptors on their way  reached in simulation (2^21 cycles a
      counter also holds descriptors on                included                                    queue) and the bench does not reach into
      their way; a queue at the bound then                                                         the design
      lost one count
L5    The Design Plan and the revision row   minor     The plan's pipeline table, sizes and RTL    None (text)
      of the Interface Specification did               freeze section and the revision row are
      not state the change                             updated
====  =====================================  ========  ==========================================  ==========================================

Rows L1 to L5 come from the review. L1 was found on the development build
with 32-bit counters and fixed before the release run.
