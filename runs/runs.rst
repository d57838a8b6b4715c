..
   ============================================================================
   runs.rst
   Table of layout runs
   ============================================================================

===========
Layout runs
===========

Each run that decided something has a record beside this table. Slacks are at
SS with 5% OCV and the specification's uncertainties. Hold is at FF. Area is
the standard-cell area without taps.

=====  ========  ==========  =========  ========  =========  ========  =====  ===========  ====================
Run    Level     Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
=====  ========  ==========  =========  ========  =========  ========  =====  ===========  ====================
r01    eqi_port  placement   +62.2      0         +5.4       -         -      2,763.6      r01_trial_placement
r01    eqi_top   placement   +135.0     0         +4.7       -         -      2,309.1      r01_trial_placement
r01    eqi_top   placement   +126.8     0         +3.0       -         -      2,318.6      r01_trial_placement
r02    eqi_port  sign-off    +45.0      0         +14.8      0         0      2,781.7      r02_first_route
r02    eqi_top   sign-off    +129.8     0         +1.3       0         0      2,726.1      r02_first_route
r03    eqi_port  sign-off    +45.0      0         +14.8      0         0      2,781.7      r03_signoff
r03    eqi_top   sign-off    +130.3     0         +2.2       0         0      2,792.0      r03_signoff
r04b   eqi_port  routed      +28.4      0         +15.1      0         268    -            r04_closure
r04c   eqi_port  routed      +28.7      0         +11.1      0         204    -            r04_closure
r04d   eqi_port  routed      +33.1      0         +15.6      0         0      -            r04_closure
r04d   eqi_top   routed      +86.1      0         +18.2      0         0      -            r04_closure
r05    eqi_port  sign-off    +38.6      0         +14.9      0         0      2,806.1      r05_signoff
r05    eqi_top   sign-off    +182.6     0         +15.4      0         0      2,477.5      r05_signoff
r06    eqi_port  sign-off    +38.6      0         +14.9      0         0      2,806.1      r06_signoff
r06    eqi_top   sign-off    +182.6     0         +15.4      0         0      2,477.5      r06_signoff
r07    eqi_port  sign-off    +38.6      0         +14.9      0         0      2,806.1      r07_signoff
r07    eqi_top   sign-off    +182.6     0         +15.4      0         0      2,477.5      r07_signoff
r07    eqi_port  ECO 1.1     +38.4      0         +14.9      -         0      2,807.7      r07_signoff
r07    eqi_top   ECO 1.1     +182.5     0         +15.4      -         0      2,477.5      r07_signoff
r08    eqi_port  sign-off    +38.6      0         +14.9      0         0      2,806.1      r08_release
r08    eqi_port  ECO 1.1     +38.4      0         +14.9      -         0      2,807.7      r08_release
r08    eqi_top   sign-off    +149.2     0         +7.7       0         0      2,300.2      r08_release
r09a   eqi_port  routed      +33.5      0         +14.5      -         -      -            r09_1ghz_trials
r09a   eqi_top   routed      +72.7      0         -12.4      -         -      -            r09_1ghz_trials
r09g   eqi_port  routed      +25.2      0         +13.1      -         -      -            r09_1ghz_trials
r09g   eqi_top   routed      +50.9      0         -2.1       -         -      -            r09_1ghz_trials
r10    eqi_port  sign-off    +25.2      0         +13.1      0         0      2,837.4      r10_release
r10    eqi_top   sign-off    +50.9      0         +2.6       0         0      2,406.0      r10_release
r11    eqi_top   routed      +50.9      0         +3.8       -         -      -            r11_flat_hold
r12    eqi_port  sign-off    +25.2      0         +13.1      0         0      2,837.4      r12_release
r12    eqi_top   sign-off    +50.9      0         +3.8       0         0      2,407.3      r12_release
r14    eqi_port  sign-off    +34.5      0         +14.5      2         0      3,157.6      r14_release
r14    eqi_top   sign-off    +81.3      0         +5.0       3         0      2,455.8      r14_release
=====  ========  ==========  =========  ========  =========  ========  =====  ===========  ====================

Overflow and DRC counts need global and detailed routing, which r01 did not
run, and r01's hold is with ideal clocks. The r04 rows are the flow's own
final reports on its extraction, and their DRC column counts the router's
markers left after detailed routing; no sign-off ran on them. From r02 on the figures are those
of the whole sign-off run: slacks on extracted parasitics with propagated
clocks, overflow at the end of global route, and the sign-off DRC markers in
the rules that stock blocks do not break (the deck samples windows).

The r07 rows are release 1.0 rebuilt and signed off again, and release 1.1:
the ECO of the routed partition, with the top's layout unchanged. The ECO
routes its 39 nets in the router's incremental mode, whose global route
prints no overflow figure, so that column is empty there.

The r08 rows are release 1.2: release 1.0's partition and its ECO rebuilt
DEF for DEF and signed off again, and the top rebuilt from its placement on
with the early input registers and the routed repair of release 1.2 (1,353
hold cells against 4,250).

The r09 rows are trials at 1.000 ns with the sign-off's slack and clock
checks alone. The r10 rows are release 2.0, both levels at 1.000 ns. The
r11 row is the top at the routed hold margin of 8 ps on the development
build, with the sign-off's slack check alone, and the r12 rows are release
2.0.1. Run r13 is the release 2.1 ECO on the development build, whose
figures are in its record. The r14 rows are release 2.2, laid out anew;
its global routes end with 2 (partition) and 3 (top) tracks of overflow,
which detailed routing clears with no marker left.
