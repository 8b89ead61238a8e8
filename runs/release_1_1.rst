Release 1.1
===========

Release 1.1 recovers standard-cell area, cells and standard-cell power on release 1.0's outline, pins
and clocks (*Area, cell and power recovery*). Its flow is that of commit 86f5e7a.

The first attempt
-----------------

R8 was ``make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8 --record'`` in a fresh clone
of commit 122044c, with an empty ``HOME`` and the environment cleared to the tool paths. Its final DEF
equalled C12's. Its sign-off run SO7 passed lock, size, structure, design, equiv, bench, coverage, rtl,
lvs, crossings, placement, gatesim, grid, mutants, parasitics, corners, slack, drc, power and macros.
Then the machine's disk filled with the trial builds, the ir and routing checks stopped with
``OSError: [Errno 28] No space left on device``, and the run never ended. Nothing of SO7 was recorded.
Meanwhile CI on commit 122044c failed the floorplan check on the placed scan_en tree (seven nets of 65
pins against 64), which commit 86f5e7a mended in placement repair.

The record run
--------------

R9 is a fresh clone of commit 86f5e7a in the same cleared environment, built at four threads by
``make build/flow/6_final.odb build/scan/frx_routed.v``. Its final DEF and synthesized netlist have
C13's MD5 digests (``6fed9109ff9d61cdfa65315407debd6f`` and ``5d9761be0588197cb08b3f0547150e45``). SO8 is
``signoff run signoff/frx.toml -j 8 --record`` on R9, which wrote ``runs/signoff.csv``.
