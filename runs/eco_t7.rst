Trial T7: the ECO stage in sessions of its own, on run P10's route
==================================================================

Runs P10 and B5 showed the ECO stage stopping in its second and third
rounds (RSZ-0074) and, in B5, a round without changes leaving the nets of
1243 antenna diodes open. Trial T7 ran the final stage of commit fd646bb
on a copy of run P10's routed database, in a build folder of its own. The
first round runs in the stage's session; the second and third each run in
a session of their own from the database that the round before wrote, and
start from a fresh global route. The stage's timing repairs skip pin
swaps, and the third round repairs slew, capacitance and fanout only when
a violation is left.

::

   ECO before repair, corner slow: setup WNS -0.446 ns, TNS -1.011 ns, hold WNS -0.015 ns, TNS -0.028 ns
   ECO first: 44 instances new, moved or resized, 103 nets to route again
   ECO after the first round, corner slow: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.038 ns, TNS 0.000 ns
   ECO second: 2 instances new, moved or resized, 4 nets to route again
   ECO third: no slew, capacitance or fanout violation, nothing to repair
   ECO after repair, corner slow: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   ECO after repair, corner fast: setup WNS 2.537 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
   ECO after repair: 0 slew, 0 capacitance and 0 fanout violations

No round stopped. The first attempt of this trial ended in the second
round's session on a top-level ``return`` after that round had written its
database, which commit fd646bb removed. The setup margin left is 13 ps at
the slow corner, on the stage's own extraction, which read within 1 ps of
sign-off on runs B3 and B5.

Run B7 builds commit 213433e from a clean clone with the same settings as
run P10, so its routed database is expected to equal P10's, and its ECO
stage is this one.
