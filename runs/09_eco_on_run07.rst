Run 09: incremental ECO on run 07
=================================

The ECO stage now repairs the routed database in place and routes again only what the repair changed. ``make eco``
reads run 07's ``6_final.odb`` with the flow's own SPEF, repairs slew, load, setup and hold at the slow and fast
corners with the flow's margins (20% on slew and load, 0.1 ns of hold), legalizes the new and resized cells with every
other cell locked, and removes the wires of only those nets whose pins were added, moved or changed. Global routing
then updates those nets incrementally, and detailed routing runs with the base route's settings (64 iterations,
then the antenna rounds). The result is written after fill as ``6_1_fill.odb`` of flow variant ``eco``, which
``make do-6_report do-gds`` finishes as before.

The repair may only size cells and insert buffers. Pin swapping, gate cloning and buffer removal are switched off,
so every change stays on the nets that it touches. The SPEF is read once for each corner with its capacitance unit
scaled as at sign-off (1.12 at the slow corner, 0.88 at the fast one). The flow's final report extracts with the
same rules and via resistances as sign-off, and on run 07 its SPEF was identical to sign-off's typical one apart
from the date line.

Why the old ECO failed Min_Area
-------------------------------

The first ECO on run 06 passed the router's own check and then failed sign-off's routing check with 8,780 Min_Area
markers on Metal2 and 13 spacing markers. The router settings were not the cause. That ECO used the same 64
iterations as the base route, and its tracks, layers and technology came from the routed database itself.

The cause is the extraction that the old script ran after routing and before ``write_db``. ``extract_parasitics``
rewrites every wire in path order and drops the small patch rectangles that the router adds wherever a via landing
is under the minimum area. Run 06's DEF holds 82,021 such patches (64,715 of them on Metal2), and the DEF of its
ECO holds none. The router had checked its wires before the extraction, so it saw no violation.

To confirm it, run 07's routed database was read, passed through ``extract_parasitics`` and written again, with no
other change. Sign-off's routing check, which passes run 07's own database, then fails it on the same rules::

   fail rules/Metal_Spacing/Metal2: 3 in .../routing/violations.txt: _27629_ at 1425.597 622.207 um, ...
   fail rules/Min_Area/Metal2: 8727 in .../routing/violations.txt: _00211_ at 201.600 422.520 um, ...
   fail rules/Min_Area/Metal3: 745 in .../routing/violations.txt: _00217_ at 133.440 535.920 um, ...
   fail rules/Min_Area/Metal4: 303 in .../routing/violations.txt: _00802_ at 187.200 977.340 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The same extraction ran at the start of the old ECO, before any repair. On run 05 this most likely made the wires
of untouched nets look broken to the router, and that is why the old ECO then removed every signal wire. The ECO
now reads the flow's SPEF instead of extracting, and extracts for its own closing report only after the database
is written. On the ECO's result the DEF holds 81,825 patches.

Results on run 07
-----------------

The repair added 18 buffers for slew, load and data-net fanout, sized one gate up for setup (``_75233_``,
``sg13g2_nor2_1`` to ``sg13g2_nor2_2``) and added 89 ``sg13g2_dlygate4sd3_1`` for hold. Antenna repair then added
4 diodes. The ECO routed 214 nets, 107 of them new, and the router also reworked short pieces of 302 neighbouring
nets, the ``clk`` and ``aclk`` trunks among them. In all, 513 of 51,730 nets differ from run 07, whereas the old
ECO routed every net again.

The ECO's own report, at the sign-off corners with the test pins free as in the flow:

.. code-block:: text

   corner state    setup WS  setup TNS  fails   hold WS   hold TNS  fails  slew  cap  fanout
   slow   before     -0.009     -0.009      1     0.016      0.000      0     2    0       6
   slow   after       0.002      0.000      0     0.038      0.000      0     0    0       2
   fast   before      3.449      0.000      0     0.024      0.000      0     0    0       6
   fast   after       3.445      0.000      0     0.036      0.000      0     0    0       2

The extraction by the variant's final report gave the same SPEF as the ECO's own. Sign-off on the ECO's database
(slack, electrical and clocks, both modes, three corners):

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - ECO on run 07
   * - setup WNS, ``func``, slow (ns)
     - -0.009 (1 endpoint)
     - +0.002
   * - setup TNS, ``func``, slow (ns)
     - -0.009
     - 0
   * - worst hold (ns)
     - +0.016
     - +0.036
   * - SRAM input slew, slow (ns, limit 0.595)
     - 0.600 and 0.598
     - 0.557 at worst (``u_map_ram1`` ``A_REN``)
   * - fanout over 8
     - 2 clock buffers at 16
     - the same 2
   * - clock skew, port skew (ns)
     - 0.940, 0.392
     - 0.939, 0.391
   * - clock-pin slew at typical (ps)
     - 104.7
     - 104.7

The worst setup path is now the map's read-modify-write into ``u_map_ram0`` (``A_DIN[31]``). The repair reached
+0.015 ns on its estimate, and routing the changed nets took 13 ps of that back. The records unit's two clock
buffers at fanout 16 are not the ECO's to repair, because the resizer leaves clock nets alone. They need the fanout
repair after the tree.

Run time with 6 threads, ``make eco`` from copy to GDS:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - reading, timing before and repair
     - 1.5
   * - legalization, incremental global route and detailed routing (pin access 4.6, then four passes)
     - 16.3
   * - one antenna round (4 diodes) with its detailed routing, fill and write
     - 12.8
   * - extraction and timing after
     - 0.8
   * - final report of the variant
     - 4.3
   * - GDS
     - 0.3
   * - total, with the copy of the database
     - 36.5

Two runs on the same database, the second after a change to the closing report only, gave identical DEFs.

Layout sign-off of the ECO
--------------------------

Routing, LVS, DRC and antennas ran on the variant's database and GDS through a copy of the sign-off configuration
whose ``[files]`` name them. All passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - minutes
   * - routing
     - 0 violations, 0 opens of 51,738 signal nets, 0 shorts
     - 8
   * - LVS
     - 11 of 11 (226,814 instances, 52,109 nets, 267 ports; the SRAMs as black boxes)
     - 15
   * - DRC
     - 862 rules of the kit's decks, no marker (density not checked by the command)
     - 85
   * - antenna
     - 0 violations
     - 1

Against run 07 the wire grew by 1,074 um to 2,335,087 um, and the vias by 619 to 329,463.

The ECO stops before writing its database if routing leaves a violation or an antenna net. Limited to two
detailed-routing passes and no antenna round, it stopped as it should::

   Error: eco.tcl, 225 eco: 1176 routing violations, 2 antenna nets, routed 1

Not checked
-----------

Power, IR drop, equivalence and the netlist simulations were not run on the ECO's database. Setup closes by 2 ps
only, because the flow's setup margin is zero, so the ECO may need a second pass on the next full run.
