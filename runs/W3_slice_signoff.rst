W3: whole sign-off run of the slice, repeated
=============================================

The slice's bench is the whole design, so its whole run W1 stopped counting for the top when the
top's RTL changed (clock gates, design review R19), and the top's levels check failed in W2.
The slice's DEF and GDS are byte for byte those that W1 judged; its RTL is unchanged.
The whole run was repeated on them after W2, with 12 cores, and took about 21 minutes.

::

  PASS  slack        36 of 36 items passed
        setup/func/SS 0.01967 ns, hold/func/SS 0.021853 ns, hold/func/FF 0.006746 ns
  PASS  ir           drop/VDD 0.713 % (at most 1)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench, coverage, mutants, gatesim, equiv, rtl
  PASS  record       17 of 17 items passed
  SIGNOFF PASS rast_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's levels check, run on its own afterwards, passes:

::

  PASS  levels       1 of 1 items passed

The figures equal W1's, which ``runs/signoff.csv`` holds.
W3 changes no layout; the layout judged is that of R5, pictured in ``R5_rast_slice_routed.png``.
