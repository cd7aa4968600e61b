Bank ECO on the routed 1.0 bank
===============================

The bank ECO mends the fill merge, which lost a stored word 7. With the
first FillAck waiting for a writeback credit and the second merge's end
waiting for the FillAck slot, a third merge held at count 15, the write of
word 7, and the pipeline wrote the word again in every held cycle from the
data and valid macro outputs. The first write cleared the valid bits, so from
the third held cycle the keep mask was zero and the fill word replaced the
stored bytes. ``core_st_drained`` still rose. A bank trace showed, at count
15, the valid byte 0xff and write data equal to the stored word for two
cycles, then the valid byte 0x00 and write data equal to the fill word.

The mend (``eco/l1d_bank_eco_rtl.patch``) stops the count at 14, the read of
word 7, while the end record is taken, so each word is written once. No other
unit of the bank writes a macro from that macro's own outputs. Store writes
and state writes last one cycle, the sweep writes zeros and MBIST writes its
patterns. The change was reviewed on its own, with a proof of the ECO form
against the patched merge and a monitor of every merge write, and the review
found no fault (``doc/design_review.rst``, ECO-06).

It is built as an ECO on the routed bank of 1.0: ``make l1d_bank_eco_final``
applies the patch to the copy under ``build/l1d_top_rev2/src`` that revision 2
also uses, synthesizes the patched bank as the reference of equivalence,
synthesizes the patch logic of ``eco/bank_patch`` on its own, and runs the ECO
stage ``flow/l1d_bank_eco/eco.tcl`` on the 1.0 bank's ``6_final.odb``. The
stock flow's final report and GDS and the bank's DEF, netlist and abstract
scripts follow. The runs below were made on commit ``33b8815`` with the 1.0
bank rebuilt by ``make``; its routed netlist has the sha256 of ``release-e``'s
(``9b55c3a7fbf1``).

The patch
---------

At count 14 with the end record waiting, every branch of the count register
gives 15 in the 1.0 logic where the patched merge holds at 14, and the two
agree on reset, start and idle. Only bit 0 differs, so the patch is three
cells on the D pin of ``u_merge.count[0]``: the old D net ANDed with the
negation of count 14 and ``end_valid``, read from the flops' QN pins.

===============================  ===============================
cell                             function
===============================  ===============================
``u_merge.eco_03`` (INVx1)       ``count[0]`` from its QN
``u_merge.eco_04`` (OR5x1)       not (count is 14 and ``end_valid``)
``u_merge.eco_05`` (AND2x2)      new D of ``count[0]``
===============================  ===============================

The stage placed them within 0.5 um of their legal sites, beside the merge
count (``doc/images/l1d_bank_eco.png``, ``make l1d_bank_eco_image``), found
no slew, capacitance or hold to repair, and rerouted 9 nets with no
violation. It took 3 s on eight threads. The LEF abstract of the patched bank
is byte for byte the 1.0 bank's. Its Liberty views differ a little, by the
area of the three cells, by at most 0.24 ps in the arcs of the SS and FF
views, and in some table indices of the TT view.

Sign-off
--------

``bank-eco`` is the whole run of ``signoff/l1d_bank_eco.toml`` with
``--record`` on ``33b8815`` (``build/signoff_bank``), which gave SIGNOFF PASS
with 30 checks passed and wrote the bank ECO's rows of ``runs/signoff.csv``.

::

   PASS  frozen       6 of 6 items passed, 49 s
   PASS  faults       1 of 1 items passed, 120 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... setup_slack_ns=0.11914 hold_slack_ns=0.013579 ... eco_cells_changed=3 eco_cells_moved_not_resized=0
   SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``[frozen]`` found no change to the ports, pins, pin order, outline,
placement or clock tree of the routed 1.0 bank, with 3 cells added and 9
nets rerouted. The fault ``tests/faults/merge_hold_dropped.patch`` puts the
1.0 merge back into the patched copy, and the bench caught it in the
``races`` run.

=========================  ==========================  ==========================
figure                     1.0 (``release-e``)         bank ECO (``bank-eco``)
=========================  ==========================  ==========================
placed instances           18,814                      18,817
setup, SS                  +119.1 ps                   +119.1 ps
hold, FF                   +13.6 ps                    +13.6 ps
cell area                  3,310.5 um2                 3,310.8 um2
wire length                209,707 um                  209,716 um
IR drop VDD, VSS           0.50%, 0.55%                0.50%, 0.55%
power, TT                  37.6 mW                     37.6 mW
mutants, own bench alone   26 of 30, 16 of 20          26 of 30, 16 of 20
lines, branches, own       98.6%, 98.1%                98.6%, 98.1%
=========================  ==========================  ==========================

The whole run's DRC sample drew the window of the new cells (3,6) but not
the neighbouring window (4,6) that one rerouted net reaches. Of seeds 1 to 8
read ahead (``make drc_bank_eco_probe``), seed 7 draws both.
The draw ``bank-eco-d7`` (``signoff run signoff/l1d_bank_eco.toml --only drc
--seed 7 -j 2 --out build/drc_bank_eco_seed7``) passed in 592 s, so both
changed windows are drawn, and together with the whole run 57 of the 143
windows (``make drc_bank_eco_windows``).

The revised top's whole run ``rev2-eco-b`` (``signoff/l1d_top_rev2.toml``
with ``--record``, ``build/signoff_top_rev2``), which reads the bank ECO as
its level below and merges its GDS, gave SIGNOFF PASS with 30 checks passed
and goals 6 of 6, with the figures of ``rev2-final``.
