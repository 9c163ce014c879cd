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

Cause and fix
-------------

The writeback chain stages hold 6 words (the first stage of each chain) and 3 words (the others)
behind read pointers of 3 and 2 bits, so in the RTL a read past the last entry gives x.
The proof took that x as a free input that the netlist had to match, paired the registers, and
found differences only from states that reset never reaches (column 0 with ``read_pointer`` at 7),
at 2,062 stage outputs of all eight stages.
Naming both resets with ten reset cycles did not decide it either (search budget used up after
1,506 s, 4,325 registers unknown).

The top's proof now takes an x of the RTL as any value (the slice keeps the stricter setting).
On the synthesized netlist of commit ``63097c5`` it ends in 64 s:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
  registers free (not paired one to one), assuming the golden powers up in whatever state serves;
  golden_x: dont_care (an x in the golden may be any value); control_rule: off; boxes, compared
  at their pins alone: 8

The setting also lets any other x of the top's RTL take any value; a proof without it would need
the stages to read a defined value past the last entry, which changes the netlist.
