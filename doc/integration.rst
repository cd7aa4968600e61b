Integration notes
=================

The cudweed-l1d block is hardened as ``l1d_top``, with its eight bank
partitions already placed and routed inside it. You place it once per core as
a hard macro. Its ports and their behaviour are given in the interface
specification, and its design, floorplan and budgets in the specification.

Views
-----

The Makefile builds every view from a clean checkout.

=============  ============================================================
view           contents
=============  ============================================================
GDS            the merged layout of the top with its eight banks and the
               SRAM macros
LEF            the abstract of ``l1d_top``: outline, pins, supply pins and
               obstructions on M1 to M7
Liberty        one view per corner (SS for setup, FF for hold, TT for
               power), each written in a session of its own
netlist        the final Verilog netlist of the top and of ``l1d_bank``
SPEF           parasitics per corner, for the top and for each bank
SDC            one file per mode: ``func``, ``shift`` and ``mbist``
=============  ============================================================

SRAM timing in every view rests on typical-only macro models and is an
estimate.

Placing the block
-----------------

The outline is about 620 x 308 um. Place it at R0 or MX, so that the core
ports stay on the west edge facing the core and the L2 ports on the east edge.
The block's obstructions cover M1 to M7 and its own M8 and M9 straps carry its
supply, so route no chip-level signal across it.

=========  ==============================================================
edge       pins
=========  ==============================================================
west       load ports, load wake, store port, ``clk``, ``rst_n``, at mid
           height
east       L2 request, probe, fill and writeback channels,
           ``l2_link_up``, at mid height
south      AHB-Lite, ``hclk``, ``hresetn``, TAP, ``test_mode``,
           ``scan_en``, ``scan_in``, ``scan_out``
=========  ==============================================================

The supply pins are the block's M9 straps, alternating VDD and VSS on the
50 um grid of the bumps. Place the block so that its M9 straps lie under the
bump columns of their own supply. The offset of the first strap from the
block origin is given in the grid note.

Clocks and resets
-----------------

=============  =========  ==================================================
port           clock      hookup
=============  =========  ==================================================
``clk``        850 MHz    the core's clock. Balance the core's tree against
                          the insertion delay in the block's Liberty.
``hclk``       400 MHz    the fabric's AHB-Lite clock, asynchronous to
                          ``clk``
``tck``        50 MHz     the chip's test clock, asynchronous to both
``rst_n``      ``clk``    may be asserted at any time. It is released inside
                          the block through a synchronizer.
``hresetn``    ``hclk``   must be released synchronously to ``hclk``, as an
                          AMBA system provides it
``trst_n``     ``tck``    asynchronous. It resets the TAP with ``tck``
                          stopped.
=============  =========  ==================================================

The three clocks have no timing relation. What each reset does alone is
given in the interface specification.

Obligations of the L2
---------------------

The L2 side must keep these rules, which the protocol relies on.

* Credits. The cache returns 4 probe and 8 fill credits, one per cycle,
  starting in the cycle after ``l2_link_up`` rises. The L2 returns 1 to 15
  request credits and 1 to 15 writeback credits in the same way, and returns
  one credit for every beat that it takes out of its input queue. It must
  take writeback beats without waiting for any later message from the cache,
  because a probe answer can wait behind a WbData.
* Rule 4. The L2 sends no probe for a line between sending its fill and
  receiving the FillAck. A GetM is granted M, and grant value 0 is never sent.
* Link reset. When ``l2_link_up`` falls, the L2 drops the cache from its
  directory, discards every message and credit in flight to it, and cancels
  every request it has accepted from it. It never sends a fill for a
  cancelled request after the link rises.

Test
----

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Chain ``4b+c`` runs through chain ``c`` of bank ``b``, chains 32 to 34 hold
the top's ``clk`` flip-flops and chain 35 its ``hclk`` flip-flops. Shift at
100 MHz with ``test_mode`` and ``scan_en`` at 1, and hold both at 0 in
functional use. The chain lengths are listed with the netlist at hand-off.

The TAP follows IEEE 1149.1 and has no boundary-scan register. Its IDCODE
leaves the manufacturer field at 0 for the chip to set. Connect ``tck``,
``tms``, ``tdi``, ``tdo`` and ``trst_n`` to the chip's test controller or
chain it with the chip's other TAPs. MBIST is started and read through this
TAP as the interface specification describes.

Grid note
---------

The static drop is budgeted at 1.6% in the top (bumps to bank pins) and 0.8%
in the bank (bank pins to cells), at the power of the peak workload. Widths
and pitches are in um, and a pair is a VDD strap and a VSS strap side by
side, VDD first.

=====  =====  ==========  =====  ================  ==========================================
level  layer  direction   width  pitch             use
=====  =====  ==========  =====  ================  ==========================================
bank   M1,M2  horizontal  0.018  0.54 (rails)      cell rows
bank   M5     vertical    0.12   5.4 (pairs, 2.58  whole bank, from 1.2; over the SRAMs a
                                 apart)            further strap every 1.08
bank   M6     horizontal  0.288  10.8 (pairs,      the bank's supply pins, from 2.7
                                 5.112 apart)
top    M5     vertical    0.12   5.4 (pairs,       hubs, margins and channels
                                 0.072 apart)
top    M6     horizontal  0.288  5.4 (pairs,       hubs, margins and channels
                                 0.096 apart)
top    M7     vertical    0.544  10.944 (pairs,    twelve pairs per bank column, the first
                                 0.416 apart)      1 um inside the bank
top    M8     horizontal  2.0    6.25 (pairs,      bump straps
                                 1.125 apart)
top    M9     vertical    2.0    6.25 (pairs,      bump straps and the block's supply pins;
                                 1.125 apart)      the first VDD strap is centred 23.438 um
                                                   from the block's west edge
=====  =====  ==========  =====  ================  ==========================================

The bank's abstract writes each M6 supply strap as pieces one M7 pitch long,
centred on the top's M7 pairs, so that the IR solver spreads each bank's
current over the crossings (``doc/top_floorplan.rst``).

=====  ====  ==================================  ==========================================  =============
level  net   worst drop                          place                                       run
=====  ====  ==================================  ==========================================  =============
bank   VDD   0.50% (3.48 mV)                     SRAM ``u_tag1.u_macro`` (56.986, 34.464)    signoff_bank
bank   VSS   0.55% (3.83 mV)                     SRAM ``u_missrec.u_macro`` (63.628, 83.712) signoff_bank
top    VDD   0.60% (4.18 mV); at the bank pins   ``clkbuf_leaf_26_clk`` in the west hub       signoff_top
             0.48% (3.38 mV)                     (14.202, 192.510); ``u_bank5``
top    VSS   0.67% (4.69 mV); at the bank pins   ``clkbuf_leaf_168_clk`` in the north-east    signoff_top
             0.40% (2.80 mV)                     margin (604.638, 271.620); ``u_bank5``
=====  ====  ==================================  ==========================================  =============

Places are in um from the level's own origin. The drops of the two levels
add: the worst of each level sum to 1.09% on VDD and 1.22% on VSS, against
2.4% (``make signoff_targets``). The bank runs are those of commit
``7d5574d``, and the top run that of commit ``5dd7b0f``.
