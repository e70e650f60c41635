Sign-off of commit 8d4e59f
==========================

The flow was rebuilt from commit 8d4e59f (``make BUILD=build/r3 backend
views``), with the kit AO22 reset bypass, the port buffers and the scan
output gates in, and the sign-off command judged it::

   SIGNOFF OPEN seille_eq (not signed off): 27 passed; open: mutants; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Against the first whole run, crossings, electrical, gatesim, drc and lvs now
pass. The one open check was the mutant score, 23 of 30 over all modules,
still listed as pending at that commit. The project's own checks passed 10
of 10, the negative cases included::

   PASS insertion slow: 247.3 ps ... limit 350.0 ps
   PASS skew slow: 40.4 ps ... limit 80.0 ps
   PASS netlist: SLVT 2557 of 63028 logic cells, 4.06%, limit 32%
   PASS chain 14: 517 flops, inverting; flush latency 517, inverted; pattern 549 of 549 bits right

==========================  ============  ============
figure                      first run     r3
==========================  ============  ============
setup slack (SS)            +36.5 ps      +41.6 ps
hold slack (FF)             +3.2 ps       +5.1 ps
clock latency               218 ps        219 ps
clock skew                  19 ps         23 ps
power (workload)            110.9 mW      111.3 mW
IR drop                     1.47%         1.49%
checks passed               22            27
==========================  ============  ============

After this run the mutant tests were strengthened (26 of 30 caught), and a
new case of the resets run showed a write that answered ERROR after a short
``hresetn`` pulse and still took effect. The RTL was changed for it, so the
layout was rebuilt once more.
