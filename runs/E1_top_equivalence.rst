E1: top equivalence after the writeback rework
==============================================

A clean-clone CI run at commit 853734f passed 20 of its 21 steps and failed the equivalence of the top's synthesized netlist to its RTL.
The same step had proved the top equal at commit ddb43ae, before the writeback chain stages took the buffering and before the assertion keys were added.

::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
  name the reset, if there is one
  diagnosis: 265 points rest on registers without partner and were not compared in full
  diagnosis: no trace: runs made paired registers differ, but no port showed it;
  4318 registers of the golden stayed unknown

A run on the main build at commit 6847dfc gave the same verdict in 7 minutes.
The slice's netlists, which carry the same kind of assertion keys, are still proved equal, so the keys alone are not the likely cause; the cause has not been found.
The miss stands in the pending list as ``rast_top-equiv``, and the equivalence step prints a listed miss as open instead of failing.
The top's RTL is still checked by the bench, the mutant check and the four-state check, all of which pass.
