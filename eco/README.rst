ECO rounds
==========

An ECO round changes a routed layout in place. It starts from a level's routed database, applies a
list of edits, places only the cells that are new or changed, routes again only the nets that they
touch, and writes a new database, DEF, netlist and GDS beside the old ones. The frozen RTL and
stages 1 to 6 stay as they are, so ``make route`` still rebuilds the start of every round.

Timing rounds
-------------

``make 7_eco-<level>`` applies ``eco/<level>/edits.tcl`` (or the list named by ``ECO_EDITS``) to
``build/<level>/6_final.odb`` (or ``ECO_START``) and writes ``build/<level>/7_eco.*``. The list is
a Tcl file of edit commands, applied in order:

================================================== ==================================================
Edit                                               Effect
================================================== ==================================================
``eco_resize CELL MASTER``                         another size of one cell
``eco_buffer MASTER NAME -net NET``                a buffer after the net's driver
``eco_buffer MASTER NAME -pins {PIN ...}``         a buffer in front of the given loads
``eco_clone CELL {PIN ...} NAME``                  a copy of a gate beside it, which takes over the
                                                   given loads of its output
``eco_repair_setup {PIN ...} -margin NS``          setup on the named endpoints, by trying every size
                                                   of each cell on their worst path
``eco_repair_hold {PIN ...} MASTER``               a delay cell in front of each named pin
``remove_buffers NAME ...``                        buffers or delay cells taken out, each one's
                                                   input net joined to its loads
``source FILE``                                    a netlist patch (below), or any other edits
================================================== ==================================================

Sizing in ``eco_repair_setup`` keeps a size only if the named endpoints gain and no scene's setup
or hold falls below both its figure before the change and the floor (``-hold_floor``, 0.03 ns by
default). An empty list is allowed and gives a copy of the start, routed and filled again. Lists
that an edit list reads from its own folder (``eco/<level>/*.txt``) are inputs of the stage as
well, so a changed list redoes the round.

The top's list holds release 3.1's edits of three clock branches and, from release 3.1.1, the
removal of the hold cells named in ``eco/dill_cfar/hold_removal.txt``, which
``scripts/hold_removal.py`` writes from the chain table of ``make hold-cells``
(``runs/r140_hold_cell_removal.rst``). The list checks that every name is a buffer or delay cell
before the removal and that none is left after it.

The stage runs three router sessions. The first times the start on its own extraction, the second
makes the round, and the third extracts and times the result. Extraction removes the router's
patches from a database, so the session that writes the database only reads the first one's
parasitics. Each corner gets its own SPEF from one extraction, with the wire capacitance 12% above
the rules' nominal value at the slow corner and 12% below it at the fast one, as sign-off takes
them. On the top's worst paths these figures read 57 to 70 ps more pessimistic than sign-off's
(run R24).

In the round, fill is taken out and the edits are made inside an incremental global route. Every
unchanged cell is locked while the detailed placer legalizes the new and changed ones, so no
neighbour moves. The
touched nets lose their wires and are routed again, antenna diodes are added where the new routes
need them, and the start's fill is put back wherever no new cell sits. The round fails on any
router or antenna violation and on an unrouted net.

Results and reports:

========================================= =============================================================
File                                      Contents
========================================= =============================================================
``build/<level>/7_eco.odb``, ``.def``     the layout after the round
``build/<level>/7_eco.v``, ``.gds``       its netlist without fill, and its GDS (the top's with the
                                          partition's layout, ``ECO_PARTITION_LAYOUT``)
``reports/7_eco_start/``                  timing of the start, both corners, every mode
``reports/7_eco_round/figures.txt``       the edits made, cells placed, nets routed, violations
``reports/7_eco/``                        timing of the result, as the other stages report it
========================================= =============================================================

``make equiv-eco-<level>`` proves ``7_eco.v`` equal to the RTL, as ``make equiv-final`` does for
``6_final.v``. Where sign-off reads the round's layout, ``signoff/<level>.toml`` names ``7_eco.def``
and ``7_eco.gds`` under ``[files]`` and compares them with ``6_final.def`` in a ``[frozen]`` table.
The top's configuration reads its round this way from R24 on, and ``make signoff`` runs that round.
Release 2.0's round has no edit, so its layout equals the start and the configuration has no
``[frozen]`` table, which would refuse a start that is the final layout itself.
The partition's does not, so a round there is a trial until its abstract views are written again
from ``7_eco.odb`` (``make abstract`` reads ``6_final.odb``) and the top merges its GDS.

Functional changes
------------------

A change of the RTL or of a test that is asked for as an ECO is written as a patch against the
repository, ``eco/<level>/change.patch``, with paths from the repository's root. Then::

    make eco-change-<level>                 # or ECO_CHANGE=path/to/other.patch
    make eco-signoff-<level>                # ECO_SIGNOFF_ARGS="--only ..." while working

``eco-change`` copies the committed repository into ``build/eco_<level>/repo`` and applies the
patch there. The copy's build folder reaches this one's for the layout that
``signoff/<level>.toml`` reads (as ``eco_start.*``), the synthesized netlist it was built from and
the partition's views, layout and sign-off run. In the copy it then:

#. synthesizes the changed RTL,
#. finds the inputs that the change reaches. The netlist that the layout was built from takes on
   the new one in the router's netlist update, with the new gates renamed so that none pairs with
   an old gate by name. An input counts as reached where the update gave it another net or rebuilt
   the logic in front of it, unless that logic reads at most 16 signals and computes the same
   truth table as before,
#. writes ``build/<level>/eco_patch.tcl`` with ``scripts/eco_patch.py``. The logic in front of each
   reached input is copied from the new synthesis, back to ports, registers and macros, which keep
   their names from synthesis to layout,
#. runs the round with ``eco/<level>/change.tcl``, which sources that patch. Each new cell takes
   the nearest free spare cell of its master (``spare_*``, whose outputs drive nothing) and is
   otherwise placed at the mean place of its neighbours and legalized. An input behind a chain of
   buffers, such as hold cells in front of a register, keeps the chain. Where the patch loads a
   net of the layout past the cells' fanout limit of eight, its loads go behind buffers of their
   own, and an input port is read behind its input buffer,
#. proves the new ``7_eco.v`` equal to the changed RTL (``equiv-eco``).

``eco-signoff`` runs ``signoff/<level>_eco.toml`` in the copy. It includes the same locked limits
and differs from ``signoff/<level>.toml`` only in ``[files]`` (the copy's synthesis and the round's
layout), ``[frozen]`` (against the start layout) with goals of its own, and the spare cells that
its crossing entries name. For release 1.1 the frozen table keeps ``base_layers``, ports, pins, pin
order and outline, and the goals allow no cell added, removed or moved. The target fails first if
the rest of the two configurations has drifted apart. Under the top it runs the partition's
sign-off again in the copy, because the partition's bench is the changed top's, and builds the
copy's views for the rebuilt check. ``ECO_SIGNOFF_ARGS=--release`` applies the release bars, whose
record check reads the change's row (``dill_cfar_eco``) of ``runs/signoff.csv``.

Edits of the change's own, hold buffers for instance, go into ``eco/<level>/change.tcl`` after
the patch. The patch leaves the logic that it replaces in place, unloaded, so that no start cell
moves or goes. ``eco_patch_sweep`` after it removes that logic, but then ``placement`` must leave
the ``[frozen]`` table of the change's configuration.

Metal-only changes
------------------

A change whose base layers must stay as they are is built from the spare clusters alone. Its edit
list begins with ``eco_metal_only``, and the round then:

- maps each cell of a generated patch onto a free spare (``spare_*``, outputs unloaded) of a spare
  master of the same function at any drive (NAND2, NOR2, inverter, buffer, MUX2, the scan flop,
  which also takes a plain flop with its scan pins to be wired, and the tie cells), and stops at
  the first cell for which no such spare is free, or whose loads would need a fanout buffer,
- legalizes nothing and inserts no antenna diode, so an antenna violation on a new route fails
  the round,
- restores the start's fill exactly, and fails if any cell of the start, fill included, was
  added, removed, moved, turned or resized.

A patch written by hand uses three edits, each logged in ``figures.txt``:

========================================== =============================================================
Edit                                       Effect
========================================== =============================================================
``eco_spare NAME MASTER``                  takes a free spare of that master and frees its inputs from
                                           the cluster's tie cells
``eco_wire CELL/PIN SOURCE``               puts an input of a spare or of a layout cell on the net of
                                           ``net:NAME`` or of an output ``cell:NAME/PIN``
``eco_scan_insert FLOP PREVIOUS NEXT``     joins a spare flop to a scan chain between two neighbours:
                                           it takes the next cell's shift input, hold cells included,
                                           and the next cell takes its output
========================================== =============================================================

``make eco-change-<level>`` skips the generated patch when ``change.tcl`` does not source it, and
writes the copy's chain file (``build/<level>/scan/chains.txt``) from the start's with the flops
that the round joined (``scripts/eco_chains.py``). Views that the change's layout gives are
committed in ``eco/<level>/views/`` and replace the start's in the copy, so that sign-off's
rebuilt check judges them there. Release 1.1's status bit 23 is such a change
(``eco/dill_cfar/change.tcl``, run record ``runs/r46_status_bit23_eco.rst``).

Limits of the mechanism
-----------------------

- An edit list names cells of the layout that it was made on. When stages 1 to 6 run again, with
  spare cells for instance, repair buffers can take other names, and the round stops at the first
  name that it can't find. The list of ``eco/dill_cfar/edits.tcl`` must then be made again from
  the new layout's worst paths.

- In a generated patch, a register that the change adds is a plain flop off the scan chains,
  clocked from the net that synthesis gave it. The clock tree check then judges its branch. A
  hand-written metal-only patch puts it on a spare scan flop, a leaf of the tree and a chain.
- A register whose kind the change alters, or a changed port list, is refused.
- Fanout buffers take only the patch's loads, so a net already at its limit before the patch still
  ends one over it. The run record of the result's timing session then fails on its limits check.
  A round repairs no slew or capacitance limit, because ``repair_design`` also changed cells that
  sign-off had passed.
- The patch copies whole cones, so a change deep in wide logic can copy many cells. The test of
  the mechanism (a scratch change of ``det_tlast`` at the top, not committed) copied 38 cells for
  one reached input.
- Only exit 0 of the equivalence check is a pass. The changed synthesis's stages are not used as
  hints, because they describe a netlist that the layout mostly is not.

Release 1.1's change in the mainline
------------------------------------

Release 1.1's change is folded into the mainline's RTL, model, specifications, integration notes
and bench, so its patch (``eco/dill_cfar/change.patch``), edit list (``eco/dill_cfar/change.tcl``),
views, flat-timing path list and sign-off configuration (``signoff/dill_cfar_eco.toml``) are no
longer in the tree: they stand at commit 69633f9, which builds release 1.1 as above. A next
functional change brings its own patch, edit list and ``signoff/<level>_eco.toml``; the ECO stage,
its metal-only mode and the make targets that apply, prove and sign off a change are unchanged.
