jessamine user guide
====================

jessamine adds strap segments and via stacks to the VDD and VSS grid of a routed block, in tracks that routing left
free, to lower the static drop at the standard cells that sag most. It never adds, moves or resizes a cell and never
reroutes a signal net. Every shape that it ships has been extracted and timed with the rest of the block in every
mode at the slow and fast corners, and has passed the router's checker and the tool's own deck rules on the changed
region. The input database is never written.

This guide is for the owner of a block who runs the tool on that block. The rules that the tool follows are given in
the specification, and the file formats in the document Change list and report formats.

Inputs
------

The tool reads one TOML configuration, which names every other input. Relative paths count from the configuration's
folder, and ``$FLOW_HOME`` and ``$PDK_ROOT`` (or any other environment variable that is set) are expanded.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input
     - how to produce it
   * - routed database
     - ``6_final.odb`` of the stock flow, after detailed routing, fill and the final report. It carries the
       technology and cell LEF.
   * - Liberty
     - one list of files for each corner role (slow, typical, fast), each list with the macros' views. Globs are
       allowed. The typical list gives instance power, and the slow and fast lists give timing. A file that contains
       a ``memory`` group is taken as a macro view.
   * - SDC
     - one ``[[mode]]`` table for each mode, with its SDC files and the variables that select the mode (the clock
       mux select, for example). The first mode is used for instance power.
   * - parasitics
     - the platform's OpenRCX rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``). A SPEF of the start for
       each corner can be given as well, which saves one extraction of the start.
   * - activity
     - a SAIF or VCD file from the block's own workload, simulated on the routed netlist (``6_final.v``), and the
       block's instance path in that file. At least 95% of the pins must be annotated from it, or the run fails.
   * - feeds
     - a feed file that lists the points where the package feeds each supply. ``python3 -m jessamine.feeds
       --database 6_final.odb --feeds feeds.tsv --sources sources.toml`` writes one for a 50 um bump lattice with
       16 um pads on M6, together with the matching ``[power.sources]`` include for signoff. For another bump map the
       file is written by hand in the same format (a header row ``net bump_x_um bump_y_um layer x_um y_um`` and one
       row a point). Both supplies must have points, and every point must lie on a wire of its net.
   * - resistance table
     - ohms a square for M1 to M6 and ohms a cut for V1 to V5 at least, with the title and section of the document
       that gives them. The asap7 technology LEF has no resistance statements. The specification lists the figures
       that the sign-off analysis uses for the kit.

Configuration
-------------

An unknown section or key, a value of the wrong type, a missing file or a layer that the kit does not have stops the
run before anything is written.

.. list-table::
   :header-rows: 1
   :widths: 13 20 17 50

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
     - supply voltage
   * - liberty
     - slow, typical, fast
     - required
     - Liberty files of each corner role
   * - mode
     - name, sdc, vars
     - required, at least one
     - one ``[[mode]]`` table a mode; ``vars`` are set as Tcl globals and environment variables before the SDC is
       read
   * - parasitics
     - rcx_rules
     - none
     - OpenRCX rules; ``augment`` needs them, because every edited copy is extracted
   * - parasitics
     - spef
     - none
     - table of the start's SPEF by corner role (``{ slow = "...", fast = "..." }``); without ``rcx_rules`` both
       slow and fast must be given
   * - activity
     - file
     - required
     - SAIF (``.saif``) or VCD (``.vcd``)
   * - activity
     - scope
     - empty
     - instance path of the block inside the activity file
   * - feeds
     - file
     - required
     - feed file
   * - resistance
     - source, M1 to M9, V1 to V9
     - required (source, M1 to M6, V1 to V5)
     - resistance table and the document it comes from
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
     - hotspot_pct
     - 3.0
     - cells above this combined drop form hot spots, % of the supply
   * - limits
     - guard_ps
     - 2.0
     - guard band of the timing guard, ps
   * - timing
     - derate
     - 0.05
     - derate applied in every scene
   * - timing
     - corners
     - ``["slow", "fast"]``
     - corners timed in each mode; slow and fast are required, typical may be added
   * - run
     - jobs
     - 4
     - scenes timed in parallel, and worker processes of candidate generation
   * - run
     - rounds
     - 3
     - verification rounds before the clean-up set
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
     - selection_s
     - 1800
     - wall-time limit of selection, s
   * - run
     - time_limit_s
     - 3600
     - wall-time limit of the run, s

The drop limit is the block's share of the chip's drop budget. In a hierarchy each level gets its own share, because
the drops of the levels add. The hot-spot threshold sets where the tool works. Where nearly every cell lies above the
limit, a threshold near the target for the worst drop parts the block into the regions that set that figure.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - action
   * - ``jessamine analyze CONFIG [--out DIR]``
     - instance power, drop map and hot spots of the configured database, with no edits
   * - ``jessamine augment CONFIG --out DIR [--replay FILE]``
     - full run: candidates, selection, verification, rule check, change list, report and edited database
   * - ``jessamine apply CONFIG --changes FILE --out DIR``
     - replay of a change list onto the configured database, row by row, without extraction or timing

``bin/jessamine`` and ``python3 -m jessamine`` are the same program, and ``-v`` before the command prints each stage
with its time. ``--out`` must not be the folder that holds the input database. The exit status is 0 on success, 2 on
bad input (nothing is written) and 1 on a run that failed after its input was accepted. ``analyze`` writes to
``build/jessamine/analyze`` when no folder is given.

A first run usually goes in this order:

1. ``jessamine analyze`` to see the drop map (``drops.tsv``) and the hot spots (``hotspots.tsv``), and to check
   that the activity annotates the block.
2. ``jessamine augment`` with the same configuration.
3. A judgement of ``augmented.odb`` in a fresh process by the sign-off tools, against the unedited start.

The unedited start is timed once, as every edited copy is, and kept under ``$JESSAMINE_CACHE``
(``~/.cache/jessamine`` by default), keyed by the database, libraries, constraints, rules, settings and OpenROAD
version. A second run on the same inputs reuses it.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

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
     - one row a hot spot, with its worst cell and, after augment, its status and reason
   * - ``unfixable.tsv``
     - augment
     - cells above the drop limit that a lower bound shows cannot be brought under it
   * - ``drops.tsv``, ``drops_before.tsv``, ``drops_after.tsv``
     - analyze, augment
     - VDD drop, VSS rise and combined drop of every standard cell, mV, from the tool's model
   * - ``verify/timing.tsv``
     - augment
     - setup and hold WNS and TNS of every scene, start and shipped set, from the tool's extraction and timing
   * - ``verify/rounds.tsv``
     - augment
     - each verification round: groups timed, pass or fail, the figures that were worse, groups removed
   * - ``drc_removed.tsv``
     - augment
     - groups that the rule check of the changed region removed, with the rule and place
   * - ``fit.tsv``
     - apply, augment with ``--replay``
     - one row for each row of the replayed list: ``fits``, or ``skipped`` with its rule, place and net

Reading the report
------------------

``report.txt`` opens with the worst VDD drop, VSS rise and combined drop over standard cells before and after, the
number of cells above the drop limit and above the hot-spot threshold, and the cut of the worst combined drop. The
after figures come from the tool's model of the start with the shipped shapes added. The judged figure is signoff's,
on ``augmented.odb`` in a fresh process, and it can differ from the report's by a percent or two of the worst drop.

It then gives the shapes added on each layer, the candidates barred by protection, reserve, timing and legality, and
the setup and hold WNS and TNS of every scene before and after. A scene whose figure is worse at 1 fs never ships,
since verification backs out shapes until every scene holds or ships the empty set. The hot-spot table follows, with
each hot spot's box, cell count, worst cell, its VDD drop, VSS rise and combined drop before, the worst combined drop
after, the groups added for it, and its status and reason. The notes at the end give the crossing capacitance added
to protected nets, the smallest share of start-free tracks left on each strap layer, and how many cells above the
limit the saturation solve examined.

A cell above the limit is listed as unfixable only with a lower bound that no subset of the run's candidates can
beat (see the specification's section Outputs). The report lists every other examined cell above the limit with the
best subset found and its bound, and those cells count against the limit.

The change list is read as described in the document Change list and report formats. Rows of one group are one
candidate and are always added or removed together. The ``anchors`` column names the points where a row must meet
existing metal of its net, and ``hotspot`` the hot spot that it serves.

Hot spots left over
-------------------

Each hot spot left above the threshold has one reason. The owner's options for each are these:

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
       at floorplan; then build a new start
   * - ``no-free-track``
     - no legal free track or landing room in reach, or the candidates in reach fail the width, spacing, end-of-line,
       minimum-area or cut rules
     - widen ``window_um``, allow more strap layers, or free tracks by rerouting signal nets in the region
   * - ``spare-reserve``
     - the free tracks in reach are held as spare for ECO routing
     - lower the layer's ``reserve`` share where a later ECO needs fewer tracks, and check it with an ECO trial
   * - ``protected``
     - the free tracks in reach lie within one track of a clock or dont-touch net, or the crossing cap is used up
     - check the ``protect.nets`` patterns and ``crossing_cap_ff``; the clock's own nets stay protected
   * - ``slack-budget``
     - the candidates in reach would charge an endpoint beyond its slack budget
     - recover slack on the paths of the neighbour nets first, and keep in mind that an endpoint with negative start
       slack in any scene takes no added delay at all; lowering ``guard_ps`` risks a failed verification round
   * - ``macro``
     - a macro blocks the layers that the candidates need
     - land straps on the macro's M4 supply pins, or change the macro's grid or place at floorplan
   * - ``time-limit``
     - selection reached ``selection_s`` while the hot spot could still gain
     - raise ``selection_s`` and ``time_limit_s``, or raise ``hotspot_pct`` so that fewer hot spots are worked

Replay after a netlist change
-----------------------------

After a netlist change the new netlist goes through the same flow, and a configuration is written for the new routed
database with its own Liberty, SDC, parasitics, activity and feeds. Then:

* ``jessamine apply NEW.toml --changes OLD/changes.tsv --out DIR`` reports in ``fit.tsv`` which rows still fit. Every
  row passes the same legality, protection, reserve and timing-budget filters as a new candidate, judged on the new
  database and its own timing. The rows of a group are applied or skipped together. Its ``augmented.odb`` is not
  extracted or timed.
* ``jessamine augment NEW.toml --replay OLD/changes.tsv --out DIR`` takes the rows that fit as chosen candidates on
  the unedited new start, fills in around them, and verifies the whole set, so that a replayed row that hurts timing
  is backed out like any other.

A skipped row names its rule (``short``, ``spacing``, ``anchor``, ``macro``, ``protected``, ``reserve``,
``slack-budget`` or ``group``), the place and the conflicting net. A row skipped for ``protected`` next to a new
clock wire, for example, stays out, and the run looks for other metal for that hot spot.

Limits
------

* Straps go on M4 to M6 and stacks on V2 to V5. Rails, cells and signal routes are never changed.
* The timing guard is an estimate (Liberty drive resistance and Elmore delay). Extraction can move paths that the
  estimate does not reach, and verification then removes shapes near the failing paths. Each round costs one
  extraction and one timing of every scene.
* The run fails with status 1 when ``time_limit_s`` runs out before a set could be timed, and ships nothing.
* Drop is judged over standard cells only. The fakeram7 views carry placeholder power, which the model loads onto
  the macros as the sign-off analysis does.
* The saturation solve examines only the 20 worst cells above the limit. The others are neither shown unfixable nor
  fixed.
* The tool's M3 landing pads can make cells with M2 pins beside them fail OpenROAD's ``check_placement``
  (blocked-layers test), which the tool does not check.
* The rule check of the changed region does not see a supply wire inside an SRAM obstruction away from its pins.
* ``analyze`` writes its hot spots to ``hotspots.tsv`` only. Its ``report.txt`` ends with a line saying that no cell
  is above the threshold even where ``hotspots.tsv`` lists hot spots.
