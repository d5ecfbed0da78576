Run 30: release 1.5 from an empty build folder (SIGNOFF PASS)
=============================================================

Run 30 repeated release 1.5 from an empty build folder in one pass. ``make signed`` ran on a clean clone of f8479e2,
whose flow, RTL and scripts equal those of the release commit d04e187, from 01:16 to 02:31, through all three ECO
rounds. The clone was then brought to 7cd7170 (d04e187's views and ``runs/signoff.csv`` with later records and
documents), and ``make signoff SIGNOFF_FLAGS=--release`` found the signed database current and ran the views, the
sign-off command and the own checks.

The flow took the same course as run 28 without its stops: the second ECO round gave the hold miss at
``u_map_ram2.u_sram/A_DIN[1]`` its delay cell ahead of the edge buffer, the closure check then missed on setup
(-0.039 ns), and the third round made one resize. The signed database and netlist have the same MD5 sums as run 28's
and run 29's (``43de56eac3ce4f36a43ce8b23b232ad7`` for ``6_final.odb``).

Result: **SIGNOFF PASS**, 31 checks passed with the release bars, frozen, levels and faults not applicable;
``rebuilt`` 4 of 4, ``record`` 20 of 20. The sign-off command ran from 02:36 to 02:46, DRC with 590 rules (528 s).

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 76 s       setup +0.143019 ns, hold +0.029974 ns
    PASS  drc          3 of 3 items passed, 528 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jute_rsp: 31 passed; not applicable: frozen, levels, faults

The own checks were still running on this database when this record was written; on the same database in run 28
they ended with status 1 on the power script's idle goal alone.
