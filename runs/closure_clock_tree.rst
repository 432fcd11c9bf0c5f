Closure: RTL timing changes, repair margins and the tap-buffer clock tree
=======================================================================

This run started the closure of the sign-off misses of the final RTL (see Sign-off run of the final RTL). It built
the changed RTL of commit 666d6cf through synthesis, placement and the clock tree, with the flow of this record's
commit. It did not reach global routing, so nothing here is extracted or signed off. Every figure is at SS on the
placement estimate, with the SRAMs' typical-only views, and is an estimate.

Changes tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - One-hot group select of 64 flops in ``queued_flows``
     - The record's flow index fanned out through five buffer stages into the 4,096 flag multiplexers, the worst
       path at sign-off (-95.9 ps).
   * - Egress places behind one gate opened by ``arrival | eg_valid``, with ``eg_ready`` on hold multiplexers
     - ``eg_ready`` reached two clock-gate enables, where repair stopped at -40.7 ps.
   * - Hold repair with SS, TT and FF loaded in every repair stage
     - Sign-off missed hold at all three corners (-18.6 ps at SS).
   * - ``repair_design`` with 20% slew and capacitance margins
     - 1,138 pins broke the slew limit at sign-off.
   * - Repair at global route inside the pre-route stage, with 20 ps margins
     - The placement estimate was 55 ps short of the extracted setup slack, the global-route estimate 13 ps.
   * - A fanout bound of 24
     - Long, wide nets; dropped, see below.
   * - Clock gates and SRAM clock pins off the net during tree building, and tapped into the register tree
     - The builder hung the gates on an early macro tree, with delay buffers at the root and 92 balance buffers
       after it.

Synthesis gives 99,937 cells, 17,018 flops and 54 clock gates (99,683 before). The new egress gate accounts for one
gate, and the one-hot select for 64 flops. The 840 egress place flops lost their names in synthesis, and appear in
reports as numbered cells clocked by ``u_dequeue.egress_clock``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS
     - Setup TNS
     - Outcome
   * - Sign-off run of the final RTL, for reference
     - -388 ps
     - -229.8 ns
     - old RTL
   * - Fanout bound 24 in every stage
     - -902.5 ps
     - -1,052.9 ns
     - dropped
   * - No fanout bound, 20% slew and capacitance margins
     - -524.3 ps
     - -643.9 ns
     - kept

With the fanout bound set before global placement, each timing pass of the placer ran fanout repair, and global
placement took 1,781 s. The repair then met the bound with chains of weak cells on wide nets, for example::

    13   10.909  205.666  176.035  977.607 ^ fanout45448/Y (HB3xp67_ASAP7_75t_L)
    17   12.080  229.942  181.506 1159.113 ^ fanout45447/Y (HB3xp67_ASAP7_75t_L)
    24   13.027  245.209  193.840 1352.953 ^ fanout45446/Y (HB3xp67_ASAP7_75t_L)

The second attempt continued from the global placement of the first, which the bound did not touch, and ran the
rest of the placement script by hand. The make targets were then marked as built, so later stages start from it.

Without the bound, the placed design is still 136 ps worse than the old RTL's. The worst path runs from the bank
select ``u_dequeue.arrival_bank[7]`` through the bank multiplexer (``AOI222xp33``, 245 ps) into the egress places,
and now also through their hold multiplexers (``AND3x1``, ``INVxp33`` and ``AOI21xp33``, about 190 ps)::

   109.84  926.55 ^ load_slew41469/Y (BUFx24_ASAP7_75t_R)
   244.56 1171.11 v _146239_/Y (AOI222xp33_ASAP7_75t_R)
   ...
    22.93 1479.35 v _146242_/Y (AND3x1_ASAP7_75t_R)
    85.42 1564.77 ^ _146243_/Y (INVxp33_ASAP7_75t_R)
    78.09 1642.86 v _148472_/Y (AOI21xp33_ASAP7_75t_R)
        -524.26   slack (VIOLATED)

So the egress change moved the ``eg_ready`` problem onto the bank multiplexer path, the second known risk of the
specification. After the tree, 5,252 endpoints fail: 2,048 cell flags on the reset path, 838 egress place flops,
about 1,500 SRAM write-data pins, and 64 each of ``u_queued_flows.held_word`` and the new ``load_select``.

Clock tree
----------

Three ways of tying the 54 clock gates and 19 SRAM clock pins into the register tree were tried on the same
placement. The arrivals are those of the 16,929 clk register and SRAM clock pins at the end of the tree step,
before repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Offsets of the gated means from the free mean, by pass
     - Clock arrivals, 1st to 99th percentile
     - Hold WNS at FF
   * - 1: each gate connected straight to the tree net arriving up to 15 ps before its target, nearest first
     - one pass
     - 426 to 585 ps; SRAM pins up to 659 ps
     - -137.7 ps
   * - 2: a tap buffer beside the chosen net's driver, nearest of those 10 ps early
     - 258, 359, 362, 294 ps
     - not measured; the moves swung from pass to pass
     - not measured
   * - 3: as 2, with the wire from the driver to the load predicted, and a move only when it gains 8 ps
     - 258, 100, 120, 120 ps
     - 441 to 537 ps (5th to 95th: 447 to 492 ps); one SRAM pin at 279 ps
     - -91.8 ps

In the first attempt, a gate tapped high in the tree took a wire of up to 156 um, which loaded the tree net and
arrived late. The gated registers came out 30 to 140 ps after the free ones, and the SRAM pins, hung on leaf nets,
up to 204 ps after their leaf driver (the worst hold path, into ``u_bank_3.u_data.u_macro``). The second attempt
isolated each load with a buffer, but it took far nets for early ones, and their long wires made them late. The
third predicts the wire as well and converges, except for a few taps that still swing by about 120 ps (among them
an SRAM pin that ends 190 ps early). The third is the one in flow/cts.tcl. It puts no delay buffer at the root, and
the tree stage reports -635.2 ps setup and -91.8 ps hold before repair.

The tree stage's setup repair took 2,165 s and ended at -15.2 ps, TNS -1.41 ns, on 244 endpoints, with 1,775 cells
resized (1,550 of them to another Vt) and 22 buffers added. The old RTL's tree stage ended at -84.2 ps after setup
and hold repair together. The worst endpoint is still an egress place flop::

    iteration | ... |   WNS    |    TNS     | ... | endpoints | worst
          0*  | ... | -618.161 | -131733.4  | ... |   5245    | _179467_/D
       final  | ... |  -15.212 |   -1407.9  | ... |    244    | _179316_/D

The hold repair that follows, with SS, TT and FF loaded, took 3,105 s and stopped at -52.1 ps at FF (TNS -0.78 ns).
The stage took 6,080 s in all, against 1,529 s for the old RTL's, and ends as below::

    4_cts: 6080 s, setup WNS -23.8 ps TNS -150.1 ps (slow), hold WNS -52.1 ps TNS -778.7 ps (fast),
           cells 14845 um2, utilization 56.1%

The hold misses that are left run into the link SRAMs' write data (``u_bank_2.held_append_word[0][22]`` to
``u_bank_2.u_link.u_macro``, -52.1 ps), whose clock pins are among the taps that still swing. Setup came out 8.6 ps
worse than at the end of setup repair because of the hold buffers.

Global route
------------

The global route of the tree stage's database took 185 s with no overflow (25.9% of the track capacity used, M3 the
fullest at 43.2%). On its wires the design reads -102.9 ps setup (TNS -13.6 ns) and -18.4 ps hold at FF::

    5_1_global_route: 222 s, setup WNS -102.9 ps TNS -13630.6 ps (slow), hold WNS -18.4 ps TNS -92.9 ps (fast)

The old RTL's global route read -146.0 ps (TNS -11.25 ns) and -53.6 ps hold at the same point. The repair at global
route that follows was stopped with the session.

What failed or went unchecked
-----------------------------

* The repair at global route, the pre-route repair, detailed routing, the routed repair
  stage, extraction, the wire correlation, the kit-update timing and sign-off were not run on this RTL.
* The egress hold multiplexers cost about 136 ps on the bank multiplexer path at placement. A structure that keeps
  ``eg_ready`` off both the gate enables and that path has not been found.
* A few taps of the clock tree do not settle within four passes.
* The synthesized egress place flops have no names.
