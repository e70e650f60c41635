First whole sign-off
====================

The first whole run of the sign-off command judged a copy of the routed
layout of the 5-tap design (stage ``7_eco`` and its GDS), before the kit
AO22 reset bypass, the port buffers and the scan output gates were in.

The verdict was SIGNOFF FAIL with 22 checks passed::

   SIGNOFF FAIL seille_eq (not signed off): 22 passed; failed: mutants, gatesim,
   crossings, drc, lvs, electrical, record

===========================  ==============================================  ==================================
check                        report                                          fix
===========================  ==============================================  ==================================
lvs, drc                     158 cells differ between the GDS and the        the stream read every cell from
                             database                                        its LEF view; it now takes the
                                                                             kit's GDS, and both checks passed
                                                                             on the restreamed layout
crossings                    core_rst_n reaches ...u_config_gate.u_icg.ENA,  synthesis had merged the test
                             which is no flip-flop, and 946 more             bypass mux with the reset path;
                                                                             the bypass is now a kit AO22
electrical                   56 ports meet logic with no buffer or pad       every port but the clocks gets a
                                                                             buffer after placement
gatesim                      fails from ones: word 63 read and written in    the SRAM model's collision error
                             one cycle                                       is armed once the write enable
                                                                             has been low
mutants                      23 of 30 caught (76.7%)                         better tests, see the mutants row
                                                                             of the pending list
record                       runs/signoff.csv has no row                     recorded from a committed state
===========================  ==============================================  ==================================

The figures of the passing checks:

=========================  ============
figure                     value
=========================  ============
setup slack (func, SS)     +36.5 ps
hold slack (func, FF)      +3.2 ps
clock latency              218 ps
clock skew                 19 ps
power (workload)           110.9 mW
IR drop                    1.47%
utilization                55.3%
core                       178.6 x 119.1 um
line and branch coverage   99.4%, 97.2%
=========================  ============

The power and the IR drop rest on the SRAM's typical-only view and the 2 mW
per SRAM of the specification, so both are estimates.
