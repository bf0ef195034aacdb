jessamine user guide
====================

jessamine adds strap segments and via stacks to the VDD and VSS grid of a routed block, in tracks that routing left
free, to lower the static drop at the standard cells that sag most. It never adds, moves or resizes a cell and never
reroutes a signal net. Every candidate is held to the technology rules and to the pin-access rule of the placement
check. Every shape that it ships has been extracted and timed with the rest of the block in every mode at the slow
and fast corners, and has passed the router's checker and the tool's own deck rules on the changed region. The input
database is never written.

This guide is for the owner of a block who runs the tool on that block. The rules that the tool follows are given in
the specification, and the file formats in the document Change list and report formats.

Setup
-----

The tool runs from its checkout as ``bin/jessamine``. It needs Python 3.11 with NumPy and SciPy, ``openroad`` on the
``PATH`` (or named by ``$OPENROAD_EXE``) and ``klayout`` on the ``PATH`` for the rule check of the changed region.
``$FLOW_HOME`` must name the ``flow`` folder of OpenROAD-flow-scripts where the configuration uses it, as the
example below does.

Inputs
------

The tool reads one TOML configuration, which names every other input.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input
     - how to produce it
   * - routed database
     - ``6_final.odb`` of the stock flow after its finish stage (``results/asap7/DESIGN/base/`` of the flow's work
       folder). It carries the technology and cell LEF.
   * - Liberty
     - the files that the flow read for each corner role (slow, typical, fast), the macros' views included. Globs
       are allowed. The typical list gives instance power, and the slow and fast lists give timing. A file that
       contains a ``memory`` group is taken as a macro view.
   * - SDC
     - the block's own constraint file, the one the flow was given, with the variables that select each mode (the
       clock mux select, for example). The file is sourced after the database is read, so it may query the design.
   * - parasitics
     - the platform's OpenRCX rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``). The start's own SPEF can
       be given as well, which saves one extraction of the start.
   * - activity
     - a SAIF or VCD file from the block's own workload, simulated on the routed netlist (``6_final.v``) with the
       platform's cell models (Verilator with ``--trace-saif``, for example), and the block's instance path in that
       file. At least 95% of the cell pins must be annotated from it, or the run stops.
   * - feeds
     - nothing by default: the block is fed over its own supply pins, which the stock asap7 grid puts on its M6
       straps. A block fed directly by bumps gives a feed file instead (see `Feed points`_).
   * - resistance table
     - ohms a square for M1 to M6 and ohms a cut for V1 to V5 at least, with the title and section of the document
       that gives them. The asap7 technology LEF has no resistance statements. The specification lists the figures
       of the sign-off analysis for the kit (section Inputs).

Configuration
-------------

This configuration of an asap7 block with two modes, fed over its own pins, holds every key that has no default:

.. code-block:: toml

   [design]
   database = "start/6_final.odb"

   [liberty]
   slow = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*",
           "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   typical = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   fast = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*",
           "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

   [[mode]]
   name = "func"
   sdc = ["constraint.sdc"]
   vars = { CLOCK_SELECT = "0" }

   [[mode]]
   name = "bypass"
   sdc = ["constraint.sdc"]
   vars = { CLOCK_SELECT = "1" }

   [parasitics]
   rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

   [activity]
   file = "activity/workload.saif"
   scope = "tb/dut"

   [resistance]
   source = "the sign-off analysis' resistance table for the kit"
   M1 = 1.268
   M2 = 0.832
   M3 = 0.654
   M4 = 0.487
   M5 = 0.463
   M6 = 0.380
   V1 = 17.2
   V2 = 17.2
   V3 = 17.2
   V4 = 11.8
   V5 = 11.8

Relative paths count from the configuration's folder with symbolic links resolved, so ``..`` inside a linked build
folder leads out of the link's target, not back to the checkout. ``$FLOW_HOME``, ``$PDK_ROOT`` or any other
environment variable that is set is expanded. An unknown section or key, a value of the wrong type, a missing file,
a pattern that matches no file or a layer that the tool does not support stops the run before anything is written.

.. list-table::
   :header-rows: 1
   :widths: 12 19 15 54

   * - section
     - key
     - default
     - meaning
   * - design
     - database
     - required
     - routed ``.odb`` of the block; never written
   * - design
     - netlist
     - none
     - routed netlist, kept for reference only
   * - supply
     - power, ground
     - ``VDD``, ``VSS``
     - supply net names
   * - supply
     - volts
     - 0.7
     - supply voltage, V
   * - liberty
     - slow, typical, fast
     - required
     - Liberty files of each corner role
   * - mode
     - name, sdc, vars
     - required, at least one
     - one ``[[mode]]`` table a mode; ``vars`` are set as Tcl globals and environment variables before the SDC is
       sourced. The first mode gives instance power.
   * - parasitics
     - rcx_rules
     - none
     - OpenRCX rules, used for the start and for every edited copy. ``augment`` needs them.
   * - parasitics
     - spef
     - none
     - the start's SPEF by corner role (``{ slow = "...", fast = "..." }``); without ``rcx_rules`` both slow and
       fast must be given
   * - activity
     - file
     - required
     - SAIF (``.saif``) or VCD (``.vcd``)
   * - activity
     - scope
     - empty
     - instance path of the block in the activity file: the names of a SAIF file's nested ``INSTANCE`` entries
       from the top down to the block, joined by ``/`` (``activity_top/bench/dut``)
   * - feeds
     - source
     - ``pins``
     - ``pins`` holds the block's own supply pins; ``points`` holds the points of ``file``
   * - feeds
     - file
     - none
     - feed file; giving it alone implies ``source = "points"``
   * - resistance
     - source; M1 to M9; V1 to V9
     - required (source, M1 to M6, V1 to V5)
     - the document the figures come from, ohms a square for each metal and ohms a cut for each cut layer
   * - layers
     - straps
     - ``["M4", "M5", "M6"]``
     - layers on which straps may be added (M4 to M6 only)
   * - layers
     - stacks
     - ``["V2", "V3", "V4", "V5"]``
     - cut layers on which via stacks may be added (V2 to V5 only)
   * - reserve
     - one key a layer (``M5 = 0.25``)
     - 0.25 for each strap layer
     - share of each gcell's start-free tracks on that layer that must stay free for ECO routing, in [0, 1)
   * - protect
     - nets
     - ``[]``
     - glob patterns of dont-touch nets, besides the clock nets that the timer finds
   * - protect
     - crossing_cap_ff
     - 0.5
     - cap on the crossing capacitance added to each protected net, fF
   * - limits
     - drop_limit_pct
     - 5.0
     - combined drop limit of a standard cell, % of the supply
   * - limits
     - guard_ps
     - 2.0
     - guard band of the timing guard, ps
   * - limits
     - target_pct
     - none
     - combined drop, % of the supply, at which selection stops once the worst unsaturated cell reaches it
   * - timing
     - derate
     - 0.05
     - derate applied in every scene, in [0, 0.5)
   * - timing
     - corners
     - ``["slow", "fast"]``
     - corners timed in each mode; slow and fast are required. Add typical where sign-off judges it, as signoff
       does: a run guarded at slow and fast alone lost typical setup WNS on the packet buffer
   * - run
     - window_um
     - 20.0
     - candidate window around each hot spot, um
   * - run
     - batch
     - 40
     - candidates taken in one batch
   * - run
     - batches
     - 200
     - most batches of one selection
   * - run
     - rounds
     - 3
     - most verification rounds before the clean-up set
   * - run
     - time_limit_s
     - 1800
     - wall-time limit of the run, s
   * - run
     - selection_s
     - 600
     - wall-time limit of selection, s
   * - run
     - refill_s
     - 120
     - time given to each refill after a back-out, s; 0 turns the refill off
   * - run
     - round_s
     - 300
     - expected time of one verification round, s, until a round or the start's timing has been measured in the run
   * - run
     - finish_s
     - 420
     - time kept after the last round for the rule check, the change list, the edited copy and the report, s
   * - run
     - overlap_rule_check
     - ``true``
     - runs the rule check of round 1's set beside its timing; with ``false`` the shipped set is checked afterwards
   * - run
     - written_check_groups
     - 4
     - groups near the written copy's worst cell tried for leaving out in each of the check's two passes, those with
       a V2 on the cell's own M2 rails first, where the written copy reads more than 1% above the model that
       selection used; 0 turns the check off

The ``[limits]`` and ``[run]`` defaults are the tool's and serve every block, and both test blocks run with none of
these keys set. A block's configuration gives its files, nets, layers, macros, modes, corners and resistances.
The number of processes belongs to the machine: ``--jobs`` on the command line sets it, and it defaults to the cores
that the process may use. ``hotspot_pct``, ``hotspot_share`` and ``jobs`` of earlier releases are refused with a
message that says what replaced them.

An owner changes a default only for a reason of the block or of the chip:

* ``drop_limit_pct`` where the chip shares its drop budget out differently. In a hierarchy each level gets its own
  share, because the drops of the levels add.
* ``target_pct`` where the block needs only a given drop, to stop selection there and keep the rest of the tracks.
* ``guard_ps`` upward where verification rounds keep failing on endpoints that the guard passed. Lowering it risks a
  failed round.
* ``window_um`` where hot spots are left with ``no-free-track`` while free tracks lie just outside the window.
* ``batch`` and ``batches`` seldom. A smaller batch works closer to the worst cell but takes more batches.
* ``time_limit_s``, ``selection_s``, ``round_s`` and ``finish_s`` where a block is much larger than the packet
  buffer or the machine much slower, so that rounds or the rule check no longer fit.

Hot spots are drawn again before every batch above 0.8 of the worst unsaturated cell's combined drop, and every cell
above the drop limit belongs to one. A hot spot that gains nothing more is saturated and stops setting the line, so
the next worst cells become hot spots in turn. Selection ends after two batches in a row that each lower the worst
unsaturated cell by less than 1% of the start's worst drop, when every hot spot is saturated or out of candidates, at
``target_pct``, after ``batches`` batches, or at its time limit, whichever comes first. ``selection.tsv`` gives the
line and the hot spots of each batch and the rule that ended selection.

The time keys work together. ``round_s`` and ``finish_s`` must leave room within ``time_limit_s``, or the
configuration is refused. Selection stops at ``selection_s`` or earlier, so that one round and the finish still fit before ``time_limit_s``. A later round starts only where it fits
too, with a round's time taken as the longest one measured so far. Where no room is left for round 1, no group
ships and a note of the report says why.

Feed points
~~~~~~~~~~~

A block fed directly by bumps sets ``[feeds] source = "points"`` and ``file``. The feed file is tab-separated with a
header row ``net bump_x_um bump_y_um layer x_um y_um`` and one feed point a row, and every point must lie on a wire of
its net. Both supplies must have points. ``python3 -m jessamine.feeds --database 6_final.odb --feeds feeds.tsv
--sources sources.toml`` writes one for a 50 um bump lattice with 16 um pads on M6, with the matching
``[power.sources]`` include for signoff, which must be judged over the same points.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - action
   * - ``bin/jessamine analyze CONFIG [--out DIR] [--jobs N]``
     - instance power, drop map and hot spots of the configured database, with no edits
   * - ``bin/jessamine augment CONFIG --out DIR [--replay FILE] [--jobs N]``
     - full run: candidates, selection, verification, rule check, change list, report and edited database
   * - ``bin/jessamine apply CONFIG --changes FILE --out DIR [--jobs N]``
     - replay of a change list onto the configured database, row by row, with the timing guard's estimate but
       without extraction or timing

``python3 -m jessamine`` is the same program. ``-v`` before the command prints each stage with its time. ``--out``
must not be the folder that holds the input database. ``analyze`` writes to ``build/jessamine/analyze`` below the
current folder when no folder is given. The exit status is 0 on success, 2 on bad input (nothing is written) and 1 on
a run that failed after its input was accepted. An activity file that annotates too few pins (often a wrong
``scope``) is found only by the power step, so that run ends with status 1 and a message that names the scope and
the power step's log.

A first run usually goes in this order:

1. ``analyze``, to see the drop map (``drops.tsv``) and the hot spots (``hotspots.tsv``), and to check that the
   activity annotates the block (the line ``PINS n UNANNOTATED m`` of ``power/power.log``).
2. ``augment`` with the same configuration.
3. A judgement of ``augmented.odb`` in a fresh process by the sign-off tools, against the unedited start, and an
   ECO trial on it (see `Judging the result`_).

``augment`` times the unedited start beside selection and keeps that timing under ``DIR/verify/start``. A second run
into the same folder, started from the same working folder with the same database, libraries, constraints, rules,
corners, derate and OpenROAD version, reuses it. Files of an earlier run in the folder are overwritten, not removed.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 17 53

   * - file
     - command
     - content
   * - ``changes.tsv``
     - augment, apply
     - the change list: one shape a row, in database units, grouped by candidate
   * - ``augmented.odb``
     - augment, apply
     - a copy of the input database with the shapes of ``changes.tsv`` added
   * - ``report.txt``
     - analyze, augment
     - summary for people (below)
   * - ``hotspots.tsv``
     - analyze, augment
     - one row a hot spot with its worst cell; after ``augment`` also its status and reason
   * - ``unfixable.tsv``
     - augment
     - cells above the drop limit that a lower bound shows cannot be brought under it
   * - ``drops.tsv``
     - analyze
     - VDD drop, VSS rise and combined drop of every standard cell, mV, from the tool's model
   * - ``drops_before.tsv``, ``drops_after.tsv``
     - augment
     - the same, for the start and for the written copy (``written/snapshot``, taken with the start's power)
   * - ``written_check/``
     - augment
     - logs of each copy that the written-copy check made; the copy taken, if any, becomes ``augmented.odb``
   * - ``selection.tsv``
     - augment
     - each batch's hot-spot line, hot spots open and new, and worst unsaturated drop before and after, mV, with the
       rule that ended selection
   * - ``stages.tsv``
     - augment, apply
     - start and length of each stage, s, from the start of the command
   * - ``batches.tsv``
     - augment
     - for each selection batch, how far the model that scored it lay from the model built again from the shapes
       chosen so far, on each net (mV, % of the worst drop, cell), the candidates left out of the batch because the
       rebuilt model showed them raising its worst cell, and the seconds of the rebuild
   * - ``critical.tsv``
     - augment
     - groups and shapes beside critical nets, for the chosen, timed and shipped sets
   * - ``verify/timing.tsv``
     - augment
     - setup and hold WNS and TNS of every scene, start and shipped set, from the tool's extraction and timing
   * - ``verify/rounds.tsv``
     - augment
     - each timed set: groups, pass or fail, the worse figures, groups removed, cause, times, and which one shipped
   * - ``verify/ROUND/charges.tsv``
     - augment
     - for a failed round, every fallen endpoint with the nets and groups charged for it
   * - ``drc_removed.tsv``
     - augment
     - groups that the rule check of the changed region removed, with the rule and place (only when it removed any)
   * - ``connectivity_removed.tsv``
     - augment
     - groups removed because a shape of theirs did not reach its net, with the row, net and reason (only when any
       was)
   * - ``fit.tsv``
     - apply, augment with ``--replay``
     - one row for each row of the replayed list: ``fits``, or ``skipped`` with its rule, place and net

Reading the report
------------------

``report.txt`` opens with a table of the standard cells' worst VDD drop, worst VSS rise and worst combined drop
before and after, the cells above the drop limit and above the hot-spot line (drawn at the start and after the run),
and the cut of the worst combined drop. The after figures come from a snapshot of the written ``augmented.odb`` with
the start's instance power, and a note gives how far the start's model with the shipped shapes added as updates lies
from it, and how far the model rebuilt from the shipped shapes lies from it (zero, since selection's rebuilds follow
the snapshot reader shape for shape). The judged figure is signoff's, on ``augmented.odb`` in a fresh process; on the
packet buffer the two agree within a fraction of a percent of the worst drop (runs/second_start/model_agreement).

The sections that follow are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - section
     - content
   * - shapes added
     - shapes shipped on each metal and cut layer
   * - candidates
     - candidates taken by selection and shipped, with those that are compound (a strap with its own stacks down to
       the rails) and those that land on metal of an earlier batch, and the count of candidates made again against
       chosen metal after each batch
   * - candidates barred by
     - candidates that generation or selection refused, by cause: protection, reserve, timing, legality, drop limit
       (a rise of a cell that the limits of each batch forbid), macro, pin access of the landing pads, no free track,
       and spacing to a candidate chosen in the same batch
   * - timing
     - setup and hold WNS and TNS of every scene before and after, ps, from ``verify/timing.tsv``, with the
       verification round that timed the shipped set
   * - fallback set
     - the fallback's size, the endpoint whose summed charge came nearest a quarter of its budget (or, where no
       group fitted, the group that came closest), and its figures in every scene where it was timed
   * - straps beside critical nets
     - a net is near the setup WNS when its setup slack at the slow corner is under a tenth of the period of the
       clock that captures its worst path, and near the hold WNS when its hold slack in any scene is within 5 ps of
       that scene's hold WNS. The table counts the groups and shapes within coupling distance of such nets in the
       set chosen by selection, in every set timed, and in the set shipped (``critical.tsv``). The clock periods that
       the rule used are given above the table.
   * - replay
     - with ``--replay``, the rows of the list that fit, those skipped by rule, and of the rows that fit those backed
       out and those shipped, with the replayed groups that were backed out
   * - stage times
     - start and length of every stage (``stages.tsv``), from the start of the command. Stages that start before
       the one above ends ran beside it: the start's timing beside selection, the fallback and the rule check beside
       round 1. The note column gives, for example, how many groups selection took and whether its time was cut.
   * - selection batches
     - after each batch, the worst combined drop of the model that scored it and of the model built again from the
       chosen shapes, the largest difference between them on each net as a share of its worst drop, the candidates
       left out of the batch, and the seconds of the rebuild step (``batches.tsv``). The next batch is ranked on the
       rebuilt model.
   * - hot spots
     - every hot spot drawn during the run, and any cluster above the line or the limit after it: its box, cell
       count, worst cell, that cell's VDD drop, VSS rise and combined drop before, the worst combined drop after, the
       groups added, and its status and reason
   * - cells above the limit
     - every cell above the drop limit after the run, with the hot spot that holds it, that hot spot's reason, and
       the saturation solve's verdict and bound where the cell was examined
   * - unfixable cells
     - cells above the limit that a lower bound shows unfixable, then every other examined cell above the limit
       with the best subset found and its bound. Those count against the limit.
   * - notes
     - how many cells above the limit the saturation solve examined, the number of protected nets and the crossing
       capacitance added to them, the smallest share of start-free tracks left on each strap layer, and any set
       left out for lack of time

A scene whose figure is worse at 1 fs never ships. Verification backs out groups and refills until a set holds every
scene, or ships the fallback set (chosen groups whose summed estimated charge stays within a quarter of every
endpoint's budget, timed beside round 1), the clean-up set or the empty set. A set that the rule check or the
connectivity test prunes afterwards is timed again (round ``pruned``), and where it fails or there is no time for
that, the fallback or the empty set ships instead. The ``shipped`` column of ``verify/rounds.tsv`` says which set
shipped, the report's timing table names the same round, and the ``cause`` column gives the rule by which each
round's groups were removed. A failed round's ``charges.tsv`` gives each fallen
endpoint, the nets of its path that gained capacitance, and each group's share of that gain, taken from an
extraction in which every added group is a net of its own (``split``) or from an extraction of that group alone
(``alone``).

The change list is read as described in the document Change list and report formats. Rows of one group are one
candidate and are always added or removed together. The ``anchors`` column names the points where a row must meet
existing metal of its net, and ``hotspot`` the hot spot that it serves.

Hot spots left over
-------------------

Each hot spot left above the line after the run has one reason, and so has each cell above the drop limit through
its hot spot. The owner's options for each are these:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reason
     - meaning
     - options
   * - ``below-tool-layers``
     - at least half of the worst cell's drop lies in its M1 and M2 rails and the V1 cuts between them, which the
       tool does not change
     - spread the heaviest cells (clock buffers, large drivers) at placement, or add stacks or straps to the grid
       at floorplan, then build a new start
   * - ``no-free-track``
     - no legal free track or landing room in reach, or the candidates in reach fail the width, spacing, end-of-line,
       minimum-area, cut or pin-access rules
     - widen ``window_um``, allow more strap layers, or free tracks by rerouting signal nets in the region
   * - ``spare-reserve``
     - the free tracks in reach are held as spare for ECO routing
     - lower the layer's ``reserve`` share where a later ECO needs fewer tracks, and check it with an ECO trial
   * - ``protected``
     - the free tracks in reach lie within one track of a clock or dont-touch net, or the crossing cap is used up
     - check the ``protect.nets`` patterns and ``crossing_cap_ff``; the clock's own nets stay protected
   * - ``slack-budget``
     - the candidates in reach would charge an endpoint beyond its slack budget
     - recover slack on the paths of the neighbour nets first. An endpoint with negative start slack in any scene
       takes no added delay at all. Lowering ``guard_ps`` risks a failed verification round.
   * - ``macro``
     - a macro blocks the layers that the candidates need
     - change the macro's grid or place at floorplan
   * - ``time-limit``
     - selection reached its time while the hot spot could still gain
     - raise ``selection_s`` (and ``time_limit_s`` where the note of the selection stage says its time was cut), or
       set ``target_pct`` so that selection stops where the block needs it to

Judging the result
------------------

``augmented.odb`` is judged against the unedited start by the sign-off tools in a fresh process: drop at the typical
corner with the same activity and feeds, timing in every mode at the slow and fast corners with the derate, and the
routing, DRC, LVS, grid, placement and frozen checks. The report's figures are the tool's own and replace none of
these.

The spare-track reserve is tried by an ECO route on the edited block. ``flow/eco_trial.py`` reroutes the signal
nets nearest the added metal on a copy of ``augmented.odb`` and reports any violation, open or marker:

.. code-block:: text

   openroad -no_init -no_splash -exit -python flow/eco_trial.py --database DIR/augmented.odb \
       --changes DIR/changes.tsv --config CONFIG --out ECO --threads 3 --free

It reroutes up to 200 nets (``--nets``), those with a wire within three tracks of added metal on the same layer
(``--reach-tracks``). With ``--free`` the router may move other nets as a plain incremental route does, and lists
them in ``disturbed.txt``. ``summary.txt`` gives the status, the nets rerouted and failed, the router's violations
and the checker's markers before and after, and the other nets changed. ``nets.tsv`` and ``markers.tsv`` give each
net and marker, and the rerouted copy is ``ECO/6_final.odb``. The exit status is 0 on a pass, 1 on a failed trial
and 2 on bad input.

The router writes its markers after every iteration but its 0th (``ECO/route_drc.rpt-N.rpt`` after its iteration N,
counted from 0 as its log counts them) and after the last (``ECO/route_drc.rpt``), and ``ECO/clock_nets.txt`` lists
the timer's clock nets. ``flow/eco_moves.py`` reads these, ``disturbed.txt``, ``nets.tsv``, the database before the
trial, the rerouted copy and the change list, and tells why each net of ``disturbed.txt`` moved. It writes nothing
but ``ECO/moved.tsv`` and ``ECO/moved.txt`` (the counts):

.. code-block:: text

   openroad -no_init -no_splash -exit -python flow/eco_moves.py --trial ECO --database DIR/augmented.odb \
       --changes DIR/changes.tsv

``moved.tsv`` has one row a moved net: whether it is a clock net, its non-default rule, the wire length removed and
added (the longer side of each changed segment) and the vias changed, the box of the change in um, the nearest
listed net (by its new wire) and its gap, the gap to the nearest shape of the change list and its layer (and the
same gap in the plane, on any layer), the gap to the nearest VDD or VSS shape and its layer, the gap to the nearest
marker of any iteration and that marker, the markers that named the net (``iteration:rule:layer:partner nets``, each
once) and one reason. Gaps but the planar one are between boxes on the same layer (a via, and a via row of the
change list, count on the cut layer and both metal layers) and are taken from every shape that the route removed
from the net's wire or added to it. Each net gets the first reason whose rule holds:

.. list-table::
   :header-rows: 1

   * - reason
     - rule
   * - ``ndr-pin-access-against-supply``
     - the net carries a non-default rule, and a marker of some iteration names it with VDD or VSS on M1, V1 or M2
       (its pin access against the rails at its doubled spacing)
   * - ``marker-with-supply``
     - a marker names the net with VDD or VSS, in any other case
   * - ``marker-with-listed-net``
     - a marker names the net with a listed net
   * - ``marker-with-moved-net``
     - a marker names the net with another net of ``disturbed.txt``
   * - ``marker-alone``
     - a marker names the net alone or with nets that are neither listed, moved nor supply
   * - ``beside-listed-net``
     - no marker names the net, and its changed wire lies within 0.15 um (``--beside-um``) of a listed net's new wire
   * - ``beside-added-metal``
     - no marker names the net, and its changed wire lies within 0.15 um of a shape of the change list
   * - ``near-marker``
     - no marker names the net, and its changed wire lies within 0.5 um (``--marker-reach-um``) of a marker of any
       nets in some iteration; the router's repair schedule has iterations that rip up every net of a worker that
       holds a marker (RipUpMode ALL) or the nets near a marker (NEARDRC), not only those the marker names
   * - ``unexplained``
     - none of the above; such a net is listed as it is

The router writes no report of its 0th iteration, whose markers the repair of the 1st acts on, so a net moved in the
1st iteration is found beside or near what moved it, not named by a marker. On the reduced block a trial stopped
after its 1st iteration (``--droute-end-iter 1``, which runs iterations 0 and 1) had moved no unlisted net. A
missing input, an iteration report missing from 1 to the last, a report line that is not a marker's type, sources,
comment or box line, or a moved net whose wire is the same in both databases is an error (exit status 2). ``make
full`` runs it after each block's trial.

Trying the tool on the test block
---------------------------------

The checkout builds the start and the activity of its reduced test block with the stock flow:

.. code-block:: text

   make -C flow start-reduced activity-reduced NUM_CORES=3

This writes the start to ``build/packet_buffer_reduced/start`` and the activity to
``build/packet_buffer_reduced/activity/workload.saif``, in about 20 minutes on three cores.
``designs/packet_buffer/jessamine_reduced.toml`` is the block's configuration as CI runs it, on the tool's defaults
like the full block's. The example configuration above fits the block once it points at these files and at
``designs/packet_buffer/constraint.sdc``, with ``scope = "activity_top/bench/dut"`` and the SRAM views
``fakeram7_256x32`` and ``fakeram7_64x21``. ``analyze`` then takes under a minute, and ``augment --jobs 3`` took
about 12 minutes on a loaded machine (``runs/second_start/packet_buffer_reduced_selection``).

Replay after a netlist drop
---------------------------

After a netlist drop the new netlist goes through the same flow with the floorplan held, and a configuration is
written for the new routed database with its own Liberty, SDC, parasitics, activity and feeds. The change list of
the earlier run is then replayed onto it:

.. code-block:: text

   bin/jessamine augment NEW.toml --replay OLD/changes.tsv --out DIR

The run judges every row of the list on the new database in its own stage, as it judges a new candidate, and writes
``fit.tsv``. The rows that fit become chosen candidates on the unedited new start, selection adds the tool's own metal
for the hot spots of the new start, and verification extracts and times the whole set, so that a replayed row that
hurts timing is backed out like any other. The report's replay section gives the counts, and ``changes.tsv`` holds the
replayed rows that shipped under their old group ids with the new groups after them. The run's wall time, from the
start of the command to the written result, is given below the stage table.

An owner who wants the list replayed and nothing more runs:

.. code-block:: text

   bin/jessamine apply NEW.toml --changes OLD/changes.tsv --out DIR

It writes the same ``fit.tsv``, the rows that fit as ``changes.tsv`` and a copy of the database with them as
``augmented.odb``. The copy is checked for connectivity but is not extracted or timed, so it must be judged before it
is used.

A list made on another design is refused before anything is written. Lists of the first release are read as they are.

Reading the fit report
~~~~~~~~~~~~~~~~~~~~~~

``fit.tsv`` has one row for each row of the list, with its status and, for a skipped row, the rule, the place in um
and the conflicting net (see the document Change list and report formats). The rows of a group are judged together
but skipped one by one, so a group can keep part of its rows: a strap that loses one of its stacks to new routing
keeps the others. A row skipped for ``depends`` met its net only through the row named in its net column, and
following those names always ends at a row skipped for another rule.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - rule
     - cause after a netlist drop
     - options
   * - a legality rule (``short``, ``spacing``, ``end-spacing``, ``pin-access``, ...)
     - new routing, or a newly placed cell's pins, lie where the row goes
     - None. Selection looks for other metal for the hot spot.
   * - ``anchor``, ``macro``
     - the metal that the row landed on is gone, or a macro moved
     - check that the floorplan and grid were held
   * - ``depends``
     - the row hung on a skipped row (a stack on a skipped strap, a strap whose other end was skipped)
     - follow the net column to the row that was skipped for a rule
   * - ``protected``
     - a clock or dont-touch net now runs within one track, or a crossing would take it over its cap
     - None. The clock's neighbours stay free.
   * - ``reserve``
     - the new routing leaves the gcell fewer spare tracks
     - lower the layer's ``reserve`` only where a later ECO needs fewer tracks
   * - ``slack-budget``
     - the row couples to a net on a path whose endpoints have no budget left on the new netlist
     - recover slack on that path first
   * - ``net``, ``layer``
     - the list does not match the configuration (another supply name, a layer that the technology lacks)
     - correct the configuration, or replay a list made for this technology

Limits
------

* Straps go on M4 to M6 and stacks on V2 to V5. Rails, cells and signal routes are never changed.
* The timing guard is an estimate (Liberty drive resistance and Elmore delay). Extraction also moves paths that it
  does not reach, through couplings beyond one track and loads on clock nets that shift port budgets taken from the
  clock's mean arrival. Verification then backs out groups near the failing paths, and on a large block this can
  cost most of selection's gain. Each round costs one extraction and one timing of every scene.
* The snapshot of the written copy adds a minute or two to a run of the full packet buffer's size. After each batch
  the model is built again from the chosen shapes, which adds 15 to 25 s a batch at that size, so fewer batches fit
  in ``selection_s``. A candidate is still scored by its update, which can lie several percent of the worst drop
  from the rebuilt model where its vias land inside rail edges (``batches.tsv``). Selection leaves a candidate out of
  its batch where the rebuilt model shows it raising the worst cell, trying up to eight near that cell; one that
  raises another cell is left to the written-copy check.
* Drop is judged over standard cells only. The fakeram7 views carry placeholder power, which the model loads onto
  the macros as the sign-off analysis does.
* The saturation solve examines only the 20 worst cells above the limit. The others are neither shown unfixable nor
  fixed.
* The rule check of the changed region does not see a supply wire inside an SRAM obstruction away from its pins. It
  removes every group that touches a flagged marker, even where removing one of two would do.
* In the ECO trial the detailed router can move nets that were not on its list, clock nets among them;
  ``flow/eco_moves.py`` gives a reason for each, ``unexplained`` among them.
* Replay has been tried on unit cases and on two placements of the gcd test fixture, not yet after the netlist drop of
  the packet buffer. Its timing check of each row is the guard's estimate, so ``apply`` alone can write a row that
  extraction would fail.
