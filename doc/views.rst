Views
-----

The block is handed off as the routed top ``l1d_top`` of revision 2 with its
eight ``l1d_bank`` instances of the bank ECO, together with the views of that
bank. You build every view from a clean checkout with::

    make views NUM_CORES=4

The views are written to ``build/views``, or to the folder that you give as
``VIEWS_DIR``. None of them is committed. The target makes the bank's views
first and the top's after them, because the top's layout and sign-off read the
bank's abstract, GDS and sign-off report. It writes ``MANIFEST.txt`` last.

The bank's views come from the bank ECO in ``build/l1d_bank_eco``, which its
ECO stage builds on the routed 1.0 bank, and from its sign-off run in
``build/signoff_bank`` (``signoff/l1d_bank_eco.toml``). The top's views come
from the revised top in ``build/l1d_top_rev2``, which the ECO stage of
revision 2 builds on the routed 1.0 top, and from its sign-off run in
``build/signoff_top_rev2`` (``signoff/l1d_top_rev2.toml``). The views of 1.0
are still made from its own layouts and sign-off runs if you name them, after
signing off the 1.0 levels as the sign-off flow document shows::

    make views SIGNOFF_TOP_CONFIG=signoff/l1d_top.toml SIGNOFF_TOP_OUT=build/signoff_top \
        VIEWS_BANK=build/l1d_bank VIEWS_TOP=build/l1d_top VIEWS_DIR=build/views_1_0

Each view depends on the layout rule that makes its source, so make builds
whatever is missing or out of date. The times and sizes below are those of
1.0, because no run of the target on the revised top is recorded yet. On
layouts and sign-off runs that already existed, the target took 1 min 43 s
with ``NUM_CORES=2`` (folder ``build/views_h3``, checkout ``6dff8d4``, on the
bank layout in ``build/l1d_bank_727`` and the top layout of ``5dd7b0f`` in
``build/l1d_top_5dd``). The folder then held 747 MB, most of it SPEF and
GDS. In the release run ``release-b`` (``runs/release.rst``), the views were
the last step of ``make signoff`` on layouts and sign-off runs made in the
same command. They took about a minute there, and the folder held 763 MB.

============  ===============================  ===============================  ======================
view          file in ``build/views``          source                           made by
============  ===============================  ===============================  ======================
bank LEF      ``l1d_bank/l1d_bank.lef``        ``abstract/l1d_bank.lef``        ``l1d_bank_eco_abstract``
bank Liberty  ``l1d_bank/l1d_bank_ss.lib``,    ``abstract/l1d_bank_ss.lib``     ``l1d_bank_eco_abstract``
              ``_tt``, ``_ff``                 and the others
bank netlist  ``l1d_bank/l1d_bank.v``          ``l1d_bank_final.v``             ``l1d_bank_eco_final``
bank SPEF     ``l1d_bank/l1d_bank_ss.spef``,   ``parasitics/SS.spef``, ``TT``,  ``signoff_bank``
              ``_tt``, ``_ff``                 ``FF`` of the bank's sign-off
bank SDC      ``l1d_bank/l1d_bank_func.sdc``,  ``constraints/l1d_bank/*.sdc``   ``views``
              ``_shift``, ``_mbist``           on the routed bank
bank GDS      ``l1d_bank/l1d_bank.gds``        ``l1d_bank_final.gds``           ``l1d_bank_eco_final``
top GDS       ``l1d_top/l1d_top.gds``          ``6_final.gds``, banks merged    ``l1d_top_rev2_gds``
top LEF       ``l1d_top/l1d_top.lef``          ``6_final.odb``                  ``views``
top Liberty   ``l1d_top/l1d_top_ss.lib``,      ``6_final.odb`` and the          ``views``
              ``_tt``, ``_ff``                 top's sign-off SPEF
top netlist   ``l1d_top/l1d_top.v``            ``6_final.v``                    ``l1d_top_rev2_final``
top SPEF      ``l1d_top/l1d_top_ss.spef``,     ``parasitics/SS.spef``, ``TT``,  ``signoff_top``
              ``_tt``, ``_ff``                 ``FF`` of the top's sign-off
top SDC       ``l1d_top/l1d_top_func.sdc``,    ``constraints/l1d_top/*.sdc``    ``views``
              ``_shift``, ``_mbist``           on the routed top
============  ===============================  ===============================  ======================

The bank's sources lie in ``build/l1d_bank_eco`` and the top's in
``build/l1d_top_rev2/orfs/results/asap7/l1d_top/base``. For 1.0 they lie in
``build/l1d_bank`` and ``build/l1d_top``, where ``l1d_bank_final``,
``l1d_top_gds`` and ``l1d_top_final`` make them. The modes are those that the sign-off configurations list, one SDC file
each.

Views from sign-off
~~~~~~~~~~~~~~~~~~~

The SPEF of both levels is sign-off's own extraction, taken from
``build/signoff_bank/parasitics`` and ``build/signoff_top_rev2/parasitics``.
The kit's extraction rules hold a single corner, so the three files carry the
same parasitics under each corner's name. The SDC files are written with the SS
file of the same run. Where a level's sign-off run is missing or older than
the DEF that it extracts, the target runs that level's sign-off
(``signoff_bank`` or ``signoff_top``) first. A failing verdict does not stop
the views, which need only the parasitics, but a run that writes none does.
Sign-off reads the layouts named in its configuration, so the target refuses
to run it for a layout taken from another folder. The run above found both
sign-off runs current, so the path that starts a sign-off run was only
traced with ``make -n``.

The top's abstract
~~~~~~~~~~~~~~~~~~

The LEF of ``l1d_top`` is written from the final database with every layer in
use blocked over the whole outline, M1 to M9. Its only openings are the pins:
1,218 signal pins on M4, M5 and M6 at the edges, and the ``VDD`` and ``VSS``
straps on M9.

Each Liberty view is written in a layout session of its own, with that
corner's kit libraries, the bank's view of the same corner and the flow's
extracted parasitics, as the bank's views are. Its constraints are those of the
layout (``constraints/l1d_top/flow.sdc``, with ``test_mode`` and ``scan_en``
free) without ``set_driving_cell``, because a timing view counts an input
driver's delay into every arc and the chip adds its own. The session stops if
the constraints still set a driver. Exceptions given with ``-to`` are left out
of the model, which here are the bounds between ``clk``, ``hclk`` and ``tck``,
so a port path that crosses between those clocks can read tighter in the view
than at sign-off.

Constraints
~~~~~~~~~~~

Each SDC file is written by the timer from the mode file that sign-off reads,
on the final database with the clocks propagated. The files therefore stand
alone: the sourced files are resolved, and each port budget names the
register whose clock arrival it counts from, as chosen at SS. Times are in ps
and capacitances in fF, the units of the kit's Liberty.

Estimates
~~~~~~~~~

Every Liberty view is an estimate. The SRAMs have a typical Liberty only,
which stands in at every corner of the bank's views, and the top's views
contain the bank's. The other views do not depend on the SRAMs' timing.

Manifest
~~~~~~~~

``MANIFEST.txt`` lists each view with its size in bytes, its basis (``exact``
or ``estimate``) and its source file, under the commit of the checkout. It is
written only once every view has been made, so a folder without it is
incomplete. A view that cannot be made stops the target, and
``make views_bad`` shows this. It runs the target with the bank's netlist
missing, and passes only if the target fails on that file and writes no
manifest.

These variables move the views or their sources, for example to collect views
of an earlier layout.

======================  ===========================  ====================================
variable                default                      holds
======================  ===========================  ====================================
``VIEWS_DIR``           ``build/views``              the views, logs and manifest
``VIEWS_BANK``          ``build/l1d_bank_eco``       the bank's build folder
``VIEWS_TOP``           ``build/l1d_top_rev2``       the top's build folder
``VIEWS_SIGNOFF_BANK``  ``build/signoff_bank``       the bank's sign-off run
``VIEWS_SIGNOFF_TOP``   ``build/signoff_top_rev2``   the top's sign-off run
======================  ===========================  ====================================
