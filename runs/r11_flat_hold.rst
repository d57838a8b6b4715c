..
   ============================================================================
   r11_flat_hold.rst
   Run r11: the flat hold miss at FF of release 2.0
   ============================================================================

================================================
Run r11: the flat hold miss at FF of release 2.0
================================================

Run r11 is the diagnosis of the flat timing's hold miss of run r10. The
layouts of commit 22fffe7 were rebuilt on an empty development build, 8
threads (final DEFs ``eqi_port`` 0b022963..., ``eqi_top`` 2a550ddf..., those
of run r10), and sign-off was run on each level with ``--only slack,clocks``
for its netlists and parasitics. The flat timing of the pipe then gave run
r10's figures in function: setup +38.1 ps at SS and +238.4 ps at FF, hold
+21.4 ps at SS and -8.0 ps at FF on 156 ends (TNS -472.9 ps), all of them
data inputs of the top's input-port registers. The top's own sign-off reads
+2.6 ps at FF at the same ends.

1. Cause
========

Each end was timed in two sessions of one corner, the top alone (its
netlist, the partition's timing view, sign-off's parasitics) and flat (both
netlists and both levels' parasitics), with the top's constraints. The
table gives the 20 worst ends at FF, all data bits of ``g_port[2].u_in_regs``. The launch is the reference register's
early clock arrival, as an input delay with a reference pin starts from it,
and the capture is the input-port register's late arrival. Both in ps.

======================  ============  =============  ==========  ===========  ===========  ============  =========  ==========  =====
End (D pin)             Launch alone  Capture alone  CRPR alone  Slack alone  Launch flat  Capture flat  CRPR flat  Slack flat  Diff.
======================  ============  =============  ==========  ===========  ===========  ============  =========  ==========  =====
``port_desc_data[13]``  273.3         315.8          0.0         +2.6         262.6        315.8         0.0        -8.0        10.6
``port_desc_data[35]``  273.3         314.7          0.0         +2.8         262.6        314.7         0.0        -7.9        10.6
``port_desc_data[27]``  273.3         315.5          0.0         +2.8         262.6        315.5         0.0        -7.8        10.7
``port_desc_data[32]``  273.3         314.7          0.0         +2.9         262.6        314.7         0.0        -7.7        10.7
``port_desc_data[89]``  273.3         314.1          0.0         +3.0         262.6        314.1         0.0        -7.7        10.7
``port_desc_data[15]``  273.3         316.1          0.0         +3.0         262.6        316.1         0.0        -7.6        10.6
``port_desc_data[93]``  273.3         313.9          0.0         +3.1         262.6        313.9         0.0        -7.6        10.7
``port_desc_data[30]``  273.3         315.4          0.0         +3.4         262.6        315.4         0.0        -7.3        10.7
``port_desc_data[34]``  273.3         314.7          0.0         +3.4         262.6        314.7         0.0        -7.3        10.6
``port_desc_data[90]``  273.3         314.1          0.0         +3.5         262.6        314.1         0.0        -7.1        10.6
``port_desc_data[94]``  273.3         314.0          0.0         +3.7         262.6        314.0         0.0        -7.0        10.7
``port_desc_data[72]``  273.3         313.5          0.0         +3.7         262.6        313.5         0.0        -7.0        10.7
``port_desc_data[16]``  273.3         316.3          0.0         +3.8         262.6        316.3         0.0        -6.8        10.7
``port_desc_data[76]``  273.3         313.4          0.0         +4.0         262.6        313.4         0.0        -6.6        10.7
``port_desc_data[74]``  273.3         313.5          0.0         +4.2         262.6        313.5         0.0        -6.5        10.7
``port_desc_data[73]``  273.3         313.5          0.0         +4.3         262.6        313.5         0.0        -6.4        10.6
``port_desc_data[85]``  273.3         313.1          0.0         +4.3         262.6        313.1         0.0        -6.3        10.7
``port_desc_data[75]``  273.3         313.2          0.0         +4.3         262.6        313.2         0.0        -6.3        10.6
``port_desc_data[86]``  273.3         313.4          0.0         +4.4         262.6        313.4         0.0        -6.2        10.7
``port_desc_data[71]``  273.3         311.4          0.0         +4.6         262.6        311.4         0.0        -6.0        10.6
======================  ============  =============  ==========  ===========  ===========  ============  =========  ==========  =====

The same ends at SS read +50.3 to +56.9 ps alone and +34.0 to +40.6 ps flat,
16.3 ps apart at every end, with the launch at 417.5 ps alone and 401.2 ps
flat and equal captures. The reference registers are listed below.

======  ===============================================  =====================================================
Corner  Top alone                                        Flat
======  ===============================================  =====================================================
FF      ``u_epoch_timer.epoch_cycles[12]``, mean 295.1   ``u_port2/u_migrate.g_drain[15].drain[6]``, mean 283.8
SS      ``g_port[1].u_out_regs.hold_mask[5]``, 447.6     ``u_port6/in_data[89]``, mean 435.0
======  ===============================================  =====================================================

The capture arrival is the same in both analyses to 0.1 ps, and the timer
gives no common-path credit in either, as an input delay's launch from a
reference pin shares no clock path with a register in its reading. All of
the 10.6 ps at FF is the reference register's early arrival. Alone, the
constraints' helper averages the top's 2,742 ``core_clk`` registers, those
outside the partitions, which sign-off's helper counts alone because the
partitions are blocks there. Flat, the same helper also counts the
partitions' 26,576 registers, whose mean arrival is 13.9 ps ahead of the
top's at SS (433.7 against 447.6 ps, within the flat check's 30 ps), so the
pipe-wide mean falls 11.3 ps earlier at FF and 12.6 ps earlier at SS, and
the register nearest it is a partition register. The input-port registers
are captured against that earlier launch.

The Integration Notes (section 4) count the port budgets from the clock
arrival at the block's port registers. The partitions' registers are on no
port path, so the flat run took the wrong reference.

2. Fix
======

The reference is now defined in the Integration Notes, section 4, as the
mean ``core_clk`` arrival, midway between early and late, at the top's own
registers (those outside the partitions), with the register nearest that
mean as the constraints' reference pin. The top's sign-off, its routed
repair (one corner a session, constraints read again after extraction) and
the hand-off constraints already took it. The flat timing of the pipe now
reads the constraints once without port references, finds the top's
register nearest the top's mean on the built tree, and reads them again
naming it (constraints' ``port_reference``). On the same layouts:

======  =========  ==================  ==================
Mode    Corner     Before (pipe mean)  After (top's mean)
======  =========  ==================  ==================
func    SS setup   +38.1 ps            +38.1 ps
func    FF setup   +238.4 ps           +241.5 ps
func    SS hold    +21.4 ps            +27.7 ps
func    FF hold    -8.0 ps (156 ends)  +2.6 ps
======  =========  ==================  ==================

The flat run's reference registers are then ``u_epoch_timer.epoch_cycles[12]``
(295.1 ps, top mean 295.1 ps) at FF and ``g_port[1].u_out_regs.hold_mask[5]``
(447.7 ps, top mean 447.6 ps) at SS, those of the top alone. The flat hold
at FF now equals the top's own +2.6 ps, which remains thin. The partitions'
registers still lie 13.9 ps ahead of the top's at SS. That offset no longer
moves the port reference, and it was not changed.

The stages and scripts that extract (final stage, partition views, top
views, correlation, layout figures, path classes and the routed repair)
now read the constraints again after the wires in one procedure of the
stage loader. Both final DEFs and the partition's views stayed
byte-identical.

3. Hold margin of the top
=========================

The shift between the routed repair's hold reading and sign-off's was
measured again on the same layouts with the new script ``make hold-shift``,
over every end that sign-off reads under 50 ps of hold slack. The earlier
measurement of release 2.0 took sign-off's 1,000 worst ends at FF alone.

=========  ======  =====  =========  ========  ===========  ======
Level      Corner  Ends   Mean (ps)  p99 (ps)  Largest      Margin
=========  ======  =====  =========  ========  ===========  ======
eqi_port   FF      4,814  0.6        2.4       3.7          8 ps
eqi_port   SS      28     0.8        2.2       2.2          8 ps
eqi_top    FF      5,766  0.4        5.6       7.1          7 ps
eqi_top    SS      301    -0.6       4.6       6.6          7 ps
=========  ======  =====  =========  ========  ===========  ======

The top's largest shift at FF, 7.1 ps at the enable of port 2's input-port
clock gate (39.8 ps of slack at sign-off), exceeded its margin of 7 ps, and
the script failed (``FAIL shift_ff largest shift 7.1 ps ... at most the
repair's margin of 7.0 ps``). The margin was raised to 8 ps. On the
development build the routed repair then went from -13.7 ps to +8.1 ps at FF
in its own reading, sign-off's slack check read +3.8 ps at FF (from +2.6
ps), and the script passed with the same largest shift, 7.1 ps over 5,765
ends. The top's hold slack in the sign-off record was renewed from that
slack run. Ends above 50 ps are left out: the management stream's outputs,
at some hundreds of ps, shift by up to 18.6 ps with their own reference
register, which no margin needs to cover.
