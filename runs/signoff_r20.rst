Run r20: rev D's equivalence tried again
========================================

Run r20 rebuilt rev D on a clean checkout of commit 62c4651, whose sources
differ from release 1.7's (d31fa05) only in the host block's bench, a
comment, the pending list, the records and the documents, with ``build/``
linked to an empty folder, to try the open ``equiv`` item of rev D's
sign-off again. It ran ``make revd-signoff`` from 2026-12-24T03:11:42Z;
that stopped at 03:17:32Z once the layouts of rev A to rev C1 stood,
because the rev D layout's stamp needs the patched netlist, which only
``make revd-synth`` (a step of ``make revd`` and of ``make signoff``'s
chain) writes. ``make revd`` and then ``make revd-signoff`` ran from
03:24:07Z to 04:18:33Z, and make exited with status 0. No level recorded;
the figures were compared with r19's rows.

Verdict
-------

Excerpt of the run's log::

   OPEN  equiv        5 of 6 items passed, 2825 s
           error registers: 7 of 7954 registers' next states are undecided: u_datapath.g_nonlinear[1].u_nonlinear.partial[28], u_datapath.g_nonlinear[2].u_nonlinear.partial[29], u_datapath.g_nonlinear[2].u_nonlinear.partial[30], u_datapath.g_nonlinear[4].u_nonlinear.first_im[10], u_datapath.g_nonlinear[4].u_nonlinear.first_re[12] and 2 more
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN seille_eq_revd (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

The same 7 registers stay undecided as in r19, so the item stays in the
pending list under its 'tool:' reason. Every other check passed, and the
record check compared 19 figures with r19's rows and passed: setup at SS
+44.4 ps, hold at FF +5.2 ps, cell area 9,437.4 um2, 1,223 instances
touched.

Layouts
-------

The routed DEF files of rev A, rev C1 and rev D equal r19's byte for
byte::

   b6ccd0e352add0125046d382b99c33e42196bd986783659c0647ae756db2411f  layout/7_eco.def
   efc1db680587bfadf0924ec0062e17203237a12316a128f5335f55d867bc8ae1  layout_revc1/10_revc1.def
   233a85c04f26b287d318034a4939811b059d10fdfefdbd593d6e9d509df34ad7  layout_revd/11_revd.def
