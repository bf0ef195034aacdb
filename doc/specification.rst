jessamine specification
=======================

jessamine adds metal to the power grid of a routed block. It reads the block's database after detailed routing,
finds the standard cells whose supply sags, and places strap segments and via stacks on the VDD and VSS nets in tracks
that routing left free, worst hot spot first. It keeps every timing figure at least as good as the unedited block
and leaves the spare-track reserve that a later ECO route needs. Its output is a replayable change list, a hot-spot
report that gives a reason for every hot spot left over, and an edited copy of the database.

The tool decides where metal goes. The router's checker, the timer and the sign-off drop analysis only judge its work.
The input database is never written, and the tool knows no test block by name.

Flow position
-------------

The tool runs after the stock flow has routed, filled and reported the block, and before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - step
     - tool
     - output
   * - stock flow with every repair step on
     - OpenROAD-flow-scripts, asap7
     - start database (``6_final.odb``)
   * - workload simulation of the routed netlist
     - Verilator
     - switching activity (SAIF or VCD)
   * - extraction of the start
     - OpenRCX with the platform's rules
     - SPEF for each corner
   * - augmentation
     - jessamine
     - change list, report, edited database
   * - judgement, in a fresh process
     - signoff
     - drop, timing, DRC, LVS, grid and frozen checks

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - input
     - content
   * - routed database
     - the start ``.odb``, which carries the technology and cell LEF
   * - Liberty
     - one list for each corner role (slow, typical, fast), the macros' views included
   * - SDC
     - one file list and one variable set for each mode
   * - parasitics
     - the OpenRCX rules, or the start's own SPEF for each corner
   * - activity
     - SAIF or VCD from the block's own workload on the routed netlist
   * - feed points
     - the feed file written from the start database (see `Feed model`_)
   * - resistance table
     - ohms a square for each metal and ohms a cut for each via layer, with the title and section of their source
   * - configuration
     - one TOML file that names all of the above and holds the settings

The resistance table is an input because the asap7 technology LEF has no ``RESISTANCE`` statements. The block's
configuration gives the figures of the sign-off analysis' resistance table for the kit:

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - V1 to V3
     - V4 and V5
     - V6 and V7
   * - resistance
     - 1.268 ohm/sq
     - 0.832 ohm/sq
     - 0.654 ohm/sq
     - 0.487 ohm/sq
     - 0.463 ohm/sq
     - 0.380 ohm/sq
     - 17.2 ohm/cut
     - 11.8 ohm/cut
     - 8.2 ohm/cut

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - action
   * - ``jessamine analyze CONFIG [--out DIR]``
     - snapshot, instance power, drop map and hot spots of the configured database, with no edits
   * - ``jessamine augment CONFIG --out DIR``
     - full run: ``changes.tsv``, ``report.txt``, ``hotspots.tsv``, ``unfixable.tsv``, ``timing.tsv`` and
       ``augmented.odb`` in ``DIR``
   * - ``jessamine apply CONFIG --changes FILE --out DIR``
     - replay of a change list onto the configured database: ``fit.tsv``, ``changes.tsv`` (the rows that fit) and
       ``augmented.odb`` in ``DIR``

``python3 -m jessamine`` and ``bin/jessamine`` are the same program. The exit status is 0 on success, 2 on bad input
and 1 on a run that failed after its input was accepted. On bad input the message names the file, key or line at
fault and nothing is written.

Configuration
-------------

The configuration is one TOML file. Relative paths count from the file's folder, and ``$FLOW_HOME`` and
``$PDK_ROOT`` are expanded. An unknown section or key, a value of the wrong type, a missing file, or a layer that
the kit does not have is an input error.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - section
     - key
     - default
     - meaning
   * - design
     - database
     - required
     - start database; never written
   * - design
     - netlist
     - none
     - routed netlist, for reference only (timing reads the database)
   * - supply
     - power, ground
     - VDD, VSS
     - supply net names
   * - supply
     - volts
     - 0.7
     - supply voltage
   * - liberty
     - slow, typical, fast
     - required
     - Liberty lists of each corner role, macros' views included
   * - mode
     - name, sdc, vars
     - required
     - one ``[[mode]]`` table a mode; ``vars`` are set as Tcl globals and environment variables before the SDC is
       read
   * - parasitics
     - rcx_rules
     - none
     - OpenRCX rules, used for the start and for every edited copy
   * - parasitics
     - spef
     - none
     - the start's SPEF for each corner role, which saves one extraction
   * - activity
     - file, scope
     - required, empty
     - SAIF or VCD and the block's instance path inside it
   * - feeds
     - file
     - required
     - feed file
   * - resistance
     - source, M1 to M9, V1 to V9
     - required
     - resistance table and the title and section of its source
   * - layers
     - straps
     - M4, M5, M6
     - layers on which straps may be added
   * - layers
     - stacks
     - V2 to V5
     - cut layers on which via stacks may be added
   * - reserve
     - one key a strap layer
     - required
     - share of each gcell's start-free tracks that must stay free (0.25 for M4, M5 and M6)
   * - protect
     - nets
     - empty
     - glob patterns of dont-touch nets, besides the clock nets that the timer finds
   * - protect
     - crossing_cap_ff
     - 0.5
     - cap on the crossing capacitance added to each protected net, fF
   * - limits
     - drop_limit_pct
     - 5.0
     - combined drop limit for standard cells, % of supply
   * - limits
     - hotspot_pct
     - 3.0
     - report threshold: cells above it form hot spots
   * - limits
     - guard_ps
     - 2.0
     - guard band of the timing guard, ps
   * - timing
     - derate
     - 0.05
     - timing derate applied in every scene
   * - timing
     - corners
     - slow, fast
     - corners timed in each mode
   * - run
     - jobs
     - 4
     - scenes timed in parallel
   * - run
     - rounds
     - 3
     - verification rounds
   * - run
     - window_um
     - 20.0
     - candidate window around a hot spot, um
   * - run
     - batch
     - 40
     - candidates taken in one batch
   * - run
     - batches
     - 200
     - most batches of one selection; selection stops there and marks every open hot spot saturated
   * - run
     - selection_s
     - 1800
     - wall-time limit of selection, s; selection then stops and leaves every open hot spot with the reason
       ``time-limit``
   * - run
     - time_limit_s
     - 3600
     - wall-time limit of a run, s; a run that reaches it fails with exit status 1

The drop limit is the block's share of the chip's 10% drop budget. The package and the top level hold the other
half. In a hierarchy each level gets its own share, because the drops of the levels add, and the shares together stay
within the chip's budget.

Feed model
----------

The package's microbumps stand on a square lattice with a pitch of 50 um for each supply. VDD bumps are centred at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the die origin, for whole i and j of zero or
more, and every bump whose centre lies on the die is placed. Each bump has a 16 um square landing pad. A pad feeds every strap of its own net on the top grid layer (M6) that crosses its footprint, at the point of the
strap nearest the pad's centre. A pad that crosses no strap of its net feeds nothing. A net with no feed point at all
is an input error.

``python3 -m jessamine.feeds`` writes the feed file from the start database, and with it the ``[power.sources]``
include for signoff, so the tool and the sign-off analysis use the same points. Feed points are fixed by the start
database. The tool adds none, so the start, the baseline and the tool's result are judged against the same sources.
The drop above the feed points belongs to the package and the top level.

Drop model
----------

The snapshot is read once from the database into arrays.

* **Grid graph.** One graph a supply net. Nodes are via positions, wire ends and junctions of special wires on M1 to
  M6, and one tap node on the M1 rail for each instance supply pin. An edge is a wire piece (sheet resistance times
  length over width) or a via array (cut resistance over the cut count). Macro supply pins on M4 are nodes of the
  graph.
* **Loads.** Each instance's current is its total power at the typical corner, from OpenSTA with the workload's
  activity, divided by the supply voltage. Physical-only cells (taps, fill, decap) draw nothing. Macros draw their
  Liberty power at the workload's activity, spread over their supply pins as the sign-off analysis spreads it.
  Current enters at the nodes where the sign-off analysis places it.
* **Solution.** Each net is solved as a resistive network, G v = i, with its feed nodes held at the supply (VDD at
  the supply voltage, VSS at zero). The matrix is factored once and reused for every right-hand side.
* **Combined drop.** A cell's combined drop is its VDD drop plus its VSS rise. Drop is judged over standard cells
  only. No drop is judged at a macro, and a strap over a macro is judged by its connectivity.

The model must agree with the sign-off analysis to within 2% of the worst drop at every standard cell, on each net,
for the start, the baseline and every result of the tool.

Hot spots and candidates
------------------------

A hot spot is a cluster of standard cells whose combined drop is above the report threshold (3% of the supply).
Hot spots are numbered worst first (H1, H2, ...).

Candidates are generated inside a window of ``window_um`` around each hot spot. A candidate is one strap segment on
one free run of a routing track, with the vias that join it to same-net metal at each crossing, or one via stack
between existing same-net shapes. A strap has the layer's minimum width, or is one wide strap over adjacent free
tracks where the width table and spacing table allow it. A stack from an M2 rail to an M5 strap needs free landing
room on M3 and M4. Over an SRAM, M1 to M3 are blocked, so a new M5 strap lands on the macro's M4 supply pins through
V4 (a landing).

Every candidate is held to these rules against every existing shape and every other chosen candidate:

* the technology LEF's width, spacing, end-of-line, minimum-area and cut rules;
* line ends of M4 and M5 on a 24 nm grid and line ends of M6 on a 32 nm grid, which the flow's KLayout deck codes in
  its grid section. The deck's grid section is switched off as installed, so the tool checks these itself;
* landing pads at least at the layer's minimum area (0.002 um² on M4 and M5, 0.0021875 um² on M6), with the pad's
  whole footprint counted in occupancy;
* the via definitions of the stock grid where they fit.

**Protection.** No metal is added on the same layer within one track of a protected net. A protected net is a clock
net found by the timer, or a net that matches a ``protect.nets`` pattern. Within one track means an edge-to-edge
spacing of less than one track pitch plus the layer's minimum spacing (72 nm on M4 and M5, 96 nm on M6). Crossings on
the layers above and below are allowed. The crossing capacitance that each protected net gains is summed over all
chosen candidates and capped at ``crossing_cap_ff``.

**Reserve.** On each strap layer and in every gcell, the number of tracks that cross the gcell free of any shape
after the run must be at least the reserve share (0.25) times the number that crossed it free in the start. A
candidate that would break this in any gcell that it touches is barred. An ECO trial on the edited block shows
whether the reserve is enough.

Selection
---------

Candidates are ranked by their first-order benefit from one adjoint solve. The objective Φ over the hot cells is a
smooth maximum of the combined drop plus the total excess of combined drop above the drop limit. The gradient of Φ
with respect to the conductance g of an edge between nodes a and b is -(λa - λb)(va - vb), where λ solves the
transposed system with dΦ/dv on the right. A strap has no load, so it reduces to conductances between its anchors.
The best candidates are then scored exactly with a low-rank update of the factorization.

Candidates are taken in batches of ``batch`` by exact benefit for each unit of track that they consume. A taken
candidate excludes its neighbours on adjacent tracks until the next batch, as in the move-and-fix rule for pads in
Power Grid Verification and Optimization, section 5.1.2.1. The model is factored again after each batch.

**Limits after each batch.** After each batch is solved exactly, every cell is compared with its figure before the
batch. A candidate is rejected if it raises the block's worst combined drop, lifts a cell from below the drop limit
to above it, or raises any cell of a saturated hot spot, by more than 0.1 uV. The rejected candidates are removed and
the batch is solved again until no such rise remains. A cell above the limit in a hot spot that is still open may
rise, since almost every strap draws some current past one of them where most cells are above the limit. The
objective's total excess above the limit weighs those rises against the gains.

**Saturation.** A hot spot is saturated when no candidate left in its window lowers its worst cell's combined drop by
0.01 mV or more on exact scoring. A saturated hot spot leaves the objective, but its cells stay in the model as limits
(above). Selection ends when every hot spot is below the report threshold, saturated, or out of candidates. It does
not end because the block's worst drop stops improving while another hot spot can still gain.

Timing guard
------------

The guard works on endpoints. For each scene (mode and corner) and each endpoint, the setup budget is

   budget = start slack - max(start WNS of the scene, 0) - guard band

and the hold budget is formed the same way from hold slacks. An endpoint whose start setup or hold slack is negative
in any scene has no budget at all, and a budget is never below zero. With this rule no endpoint can pass the scene's WNS, and
no endpoint that met timing can fall below zero, so neither WNS nor TNS can grow within the estimate.

A candidate's added delay on a neighbour net is

   delay = (driver resistance + wire resistance) × added capacitance × (1 + derate)

where the added capacitance is the coupling of its parallel runs and of its crossings. The strap is a supply, so its
coupling counts as capacitance to ground. The delay is charged with its sign for the role of the net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - role of the neighbour net
     - setup budgets charged
     - hold budgets charged
   * - data net
     - endpoints in its fan-out cone
     - none (the delay helps hold)
   * - launch clock net
     - endpoints of paths launched by the registers it clocks
     - none (the delay helps hold)
   * - capture clock net
     - none (the delay helps setup)
     - endpoints at the registers it clocks

A clock net that clocks both the launch and the capture register of a path is charged in both columns. A delay that
helps is never credited against a budget.

An endpoint's setup budget is set by its worst path, but a charged net may lie only on paths with more slack. Every
path through a net has at least the net's start slack (the worst slack of the paths through it), so a setup charge
may grow to

   allowed = max(budget, smallest slack of the charged nets that reach the endpoint - max(start WNS of the scene, 0) - guard band)

A net with no slack known to the timer gives no relief, and an endpoint with no budget gets none.

Charges summed over fan-out cones count every branch of a cone, while a path runs through one branch. Once a batch
is settled, each endpoint's setup charge is therefore replaced by the largest sum of added delays along any single
path that ends at it, where that is smaller. The sum is taken over the net graph in topological order, with the nets
of a loop counted together. Candidates of the next batch are charged on top of it by their cones. A rebased candidate
that is later removed makes the charges be formed again from the remaining capacitance. Hold budgets are not
relieved. A candidate is allowed only while every endpoint's charged delay stays within what is allowed in every
scene.

Before a batch is accepted, the estimated capacitance of all chosen candidates is annotated on the neighbour nets and
the scenes are timed incrementally. A batch that makes any scene's setup or hold WNS or TNS worse than the start is
cut back (see `Verification and back-out`_).

Verification and back-out
-------------------------

The chosen shapes are written to a copy of the database, extracted with OpenRCX, and timed with OpenSTA in every mode
at the slow and fast corners with the derate, with the scenes in parallel processes. Setup WNS and TNS and hold WNS
and TNS in each scene are compared with the same run on the unedited start. A figure is worse when, rounded to
1 fs as signoff reports slack, it is lower than the start's rounded the same way. Supply metal near a wire moves a
slack by fractions of a femtosecond (0.014 fs of hold on the reduced block), which the judge sees only where the move
crosses a rounding step: a fall of 0.999 fs on the packet buffer showed as 22.419 ps against 22.420 ps.

The cause of a worse figure is read from the extraction. Beside the timing of each round, a scratch copy of the
edited database is written in which every added group (its strap, stacks and pads) is a signal net of its own,
``jessamine_group_ID``, with its wires as regular routing and its vias as the via definitions of the edited copy. It
is extracted with the same rules and cut resistances, with OpenRCX's coupling threshold lowered from 0.1 fF to
1e-6 fF, because OpenRCX grounds coupling to supply metal and grounds a pair of segments below its threshold on one
side only. The SPEF of the scratch copy gives each group's coupling to each signal net. OpenRCX gives via metal no
capacitance, in this copy and in the edited one alike. The scratch extraction is stopped when its round passes.

Each net's total capacitance in the edited extraction is compared with the start's. An endpoint has fallen when its
slack, rounded to 1 fs, is lower than at the start in a worse scene and check. Each net that gained gives a delay
through its driver resistance in that scene and half its wire resistance, with the derate. The nets of the endpoint's
worst path that hurt its check (data and launch clock nets for setup, capture clock nets for hold) are charged up to
that delay. What they cannot explain of the measured fall goes to the nets that gained in the path's clock tree (the
clock nets joined to its clock nets through timing arcs), in proportion to their delay, because the SDC takes the
port budgets from the clock's mean arrival. A charged net's part is shared among the groups by their own extracted
coupling to it. Metal above or below a wire also moves that wire's coupling to its other neighbours, which no
group's coupling shows, so the part of a net that gained with no group coupled to it is shared evenly among the
groups within 1 um of its wires, or left unattributed.

An endpoint must end at or above its target, which is its own start slack or the start WNS of its scene, whichever
is lower, and not below zero unless it started there. Groups are removed in order of their summed share on the
endpoints still short, largest first, until the removed share of each endpoint reaches its shortfall and half as much
again, and 1 fs more, or its whole fall. The margin covers the split by coupling, which misses by the share of the
net's other coupling that each group shields (up to 8.3% of the net's gain on the test fixture).

The estimate's rules remain for what the extraction cannot explain: an endpoint that no share reaches, one whose
shares cannot make up its need, and every endpoint of a round whose scratch extraction failed. For these endpoints,
groups are removed by their estimated effect, the charge of the table above taken for every net of the paths,
largest first. A failing endpoint that no estimate reaches takes out every group with a shape within 1 um in plan of
its path's wires. Where none of this removes a group, every group that crosses a clock net and every group within
1 um of a failing path's wires is removed, and failing those, the tenth of the groups nearest to those wires, so that
no round times the same set twice. The ``cause`` column of ``rounds.tsv`` says which rule each round used.

Before the refill, the timing guard takes the measured gain of every charged net that the kept groups still carry
(split by their coupling) as that net's added capacitance, in place of the estimates of the groups taken so far, and
every endpoint is charged again. The nets of the failing paths and the charged nets are locked against new metal,
and the freed number of groups is refilled from the candidates that selection left open, best first by first-order
gain for each unit of track on the final model. A refilled candidate passes the same gates as in selection against
the kept groups and the other refills, keeps off their tracks and their neighbours, and may not lie within 1 um of a
locked net. At most ``rounds`` rounds are run.

A fallback set, a subset of the chosen groups that the run computes, is timed beside round 1 in its own processes.
The timing processes of every set timed at once share ``jobs``, round 1 first, then the scratch extraction, then the
fallback. The set that ships is chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``shipped_from``
     - when
   * - ``roundN``
     - round N passed (round 1, or a later round after a back-out)
   * - ``fallback``
     - round 1 failed, no later round passed before the rounds ran out or the time limit came, and the fallback
       passed
   * - ``cleanup``
     - the rounds ran out with no passing fallback, and the clean-up set passed. The clean-up set is the last round's
       set less every group charged on a failing path in any round and, for endpoints left to the estimate, less
       every group with an estimated effect on them, every group that crosses a clock net and every group within
       1 um of their paths' wires. Where that leaves no group, it is the half of the last round's groups with the
       least estimated effect.
   * - ``empty``
     - nothing was chosen, no timed set passed, or the time limit came after round 1 with no passing fallback

A run whose time limit comes before round 1 is timed stops with an error. ``rounds.tsv`` has one row for each timed
set (and a row ``empty`` when the empty set ships), with the set's size, whether it passed, the worse figures, the
groups removed after it, the number of locked nets, the cause, the seconds taken to write the copy, to extract and
time it, to extract the scratch copy beside it, to back out and to refill, and whether it shipped. ``charges.tsv`` in each
failed round's folder lists every charged endpoint, net, group, coupling and share.

The router's checker and the tool's own deck rules then run on the changed region. A shape that they flag is removed
with every shape that depends on it. Every remaining shape must connect to its net through the graph.

Replay
------

``jessamine apply`` replays a change list onto a routed database, for example after a netlist drop. Every row passes
the same legality, protection, reserve and timing filters as a new candidate, judged on the new database and its own
timing. A row that no longer fits is skipped and reported in ``fit.tsv`` with its place, the rule and the conflicting
net. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - rule
     - meaning
   * - short
     - the row overlaps metal of another net
   * - spacing
     - the row breaks a LEF or deck rule against new metal
   * - anchor
     - an anchor no longer meets same-net metal
   * - macro
     - the row lies over a macro that moved or changed
   * - protected
     - the row is within one track of a protected net (a new clock wire, for example)
   * - reserve
     - the row would take a gcell below its reserve
   * - slack-budget
     - the row would charge an endpoint beyond its budget
   * - group
     - another row of the same group was skipped

The rows of one group are applied or skipped together. ``augment`` on a replayed database takes the replayed rows as
chosen candidates on the unedited new start, so verification can back them out like its own.

Outputs
-------

The formats of ``changes.tsv``, ``fit.tsv``, ``hotspots.tsv``, ``unfixable.tsv``, ``timing.tsv`` and ``report.txt``
are given in the document Change list and report formats.

Every hot spot above the report threshold before or after the run is reported. Each hot spot left above the
threshold gets one reason from a fixed list: ``no-free-track`` (no free track in reach), ``spare-reserve`` (the free
tracks are held as spare), ``protected`` (the neighbours are protected), ``slack-budget`` (the neighbours are out of
slack budget), ``below-tool-layers`` (the drop is held below M4, in rails and stacks that the tool cannot change),
``macro`` (a macro is in the way), or ``time-limit`` (selection reached ``selection_s`` while the hot spot could still
gain).

**Unfixable cells.** A standard cell whose combined drop stays above the drop limit is listed in ``unfixable.tsv``
only with a lower bound on its drop that no subset of candidates can beat, and that bound must be above the limit.
Two methods give such a bound:

* ``anchors-at-feed``: every anchor of every candidate that the run generated is held at the supply, and every
  candidate edge is left out. Drops are never negative, so no subset of candidates can bring the cell below this
  figure.
* ``near-exhaustive``: every subset of a pool of at most 10 candidates is solved exactly, and the least drop is the
  bound. It is a bound only when the pool holds every candidate that can lower the cell, so a candidate left out of
  the pool must not be able to lower it (a pool of all the run's candidates always qualifies).

The drop with every candidate added is not a bound, because a candidate can draw current through a node that feeds
the cell and raise it. A cell above the limit without such a bound is not claimed unfixable. It is listed in
``report.txt`` with the best subset found, and it counts against the bar.

Errors
------

Each of these stops the run with exit status 2, a message that names the file, key or line, and no file written:

* a configuration file that is missing or not TOML, an unknown section or key, a wrong type, a missing input file,
  an unknown layer, or a strap or stack layer outside M4 to M6 or V2 to V5;
* a supply net that is not in the database, or a piece of a supply net that no feed point reaches;
* a net with no feed point, or a feed file whose fingerprint does not match the database;
* a change list with another version, an unknown column, a line that cannot be parsed, or a design that does not
  match.

A run that fails after its input was accepted (a tool crash, a time-out, an unread report) exits with status 1 and
leaves the database untouched.

Bars
----

All bars are measured on the whole block, after re-extraction, in a fresh process, by signoff and by short scripts
over its output.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - bar
     - measure
   * - worst combined drop over standard cells at least 20% below the start, and below the baseline
     - signoff ``ir`` at the typical corner with the workload's activity, VDD and VSS combined for each cell
   * - no standard cell above 5% of the supply combined, apart from cells listed in ``unfixable.tsv``
     - the same
   * - setup WNS and TNS and hold WNS and TNS, slow and fast corners, 5% derate, both modes, no worse than the
       unedited start
     - signoff ``timing``, with TNS from the same sessions
   * - no cell added or moved, no signal net rerouted
     - signoff ``frozen`` against the start
   * - no new DRC violation, open or short, and every added shape connected to its net
     - signoff ``routing``, ``drc``, ``lvs`` and ``grid``
   * - model within 2% of the worst drop at every standard cell
     - the model's voltages against signoff's ``ir`` output
   * - spare-track reserve held, and an ECO route still completes
     - reserve count from the database, and an incremental reroute of a set of nets on the edited block
   * - full-block run under 30 minutes
     - wall time of ``jessamine augment``

The first release meets the bars on the packet buffer. The second release meets them on the header parser and on
the packet buffer after a netlist drop that widens its scheduler, with the first change list replayed.

The baseline is the script that a block owner would write. It takes the square of two bump pitches (100 um) centred
on the start's worst standard cell, clipped to the core, and fills every free track of M5 and M6 in it with
minimum-width straps, alternating VDD and VSS, joined by vias at every same-net crossing. Its worst drop is reported
over the whole block and inside its region.

Test blocks
-----------

The two test blocks and their flow settings are described in the document Test blocks. Their behaviour under a
reset of one clock domain is part of this specification:

.. include:: test_blocks.rst
   :start-after: .. reset rules start
   :end-before: .. reset rules end

Sizes and margins
-----------------

The figures below are derived by hand and with ``doc/drop_estimate.py``. Each is an estimate that the start's
measured figure replaces once the start is built.

**Cell area (estimate).** An asap7 row is 0.27 um high. From the cell LEF, a DFFHQNx1 is 1.080 um wide (0.292 um²),
inverters and buffers are 0.162 to 0.270 um wide, and the common two- and three-input gates are 0.216 to 0.486 um
wide (about 0.086 um² on average). A mix of 15% flops, 20% inverters and buffers and 65% other gates averages
0.15 × 0.292 + 0.20 × 0.059 + 0.65 × 0.086 = 0.112 um² a cell.

**Die size (estimate).** The packet buffer's 45,000 cells take 45,000 × 0.112 = 5,040 um². Its 12 SRAMs are eight
fakeram7_256x32 (8.36 × 42.0 um, 351 um² each) and four fakeram7_64x21 (5.51 × 11.2 um, 62 um² each), 3,056 um² in
all. At 65% utilization the core is (5,040 + 3,056) / 0.65 = 12,455 um², a square of 111.6 um, and the die with a
1 um margin is about 114 um. The header parser's 25,000 cells take 2,800 um², so its core is 2,800 / 0.65 = 4,310 um²,
a square of 65.6 um, and its die about 68 um.

**Bumps (estimate).** On a 114 um die, VDD bumps stand at 25 and 75 um on each axis and VSS bumps at 50 and 100 um,
so each net has four. On a 68 um die, each net has one (VDD at 25 um, VSS at 50 um).

**Grid nodes a net (estimate).** Rails run on M1 and M2 along every row edge, so each net has a rail every 0.54 um:
111.6 / 0.54 = 207 rails. M5 and M6 straps stand at a 5.4 um pitch for each net, 21 of each. The stock grid joins
every rail to every M5 strap of its net with a V2, V3 and V4 stack, so each net has 207 × 21 = 4,347 stacks with a
node on each of M1 to M5 (21,735 nodes) and 21 × 21 = 441 M5 to M6 crossings with a node on M6 (441 nodes). One tap
node on the rail for each instance supply pin adds about 45,000 for the logic cells and about as many again for fill,
decap and tap cells, since at 65% utilization about one gap of free row lies beside each cell. That is about 112,000
nodes a net for the packet buffer, and about 60,000 for the header parser.

**Expected drop of the start (estimate).** At the assumed 1.6 W/mm² and 0.7 V, the current density is 2.29 uA/um²,
so each bump feeds a 50 × 50 um cell of 5.71 mA. In one 5.4 um strap pitch, an M5 strap has
0.463 × 5.4 / 0.12 = 20.8 ohm and an M6 strap 0.380 × 5.4 / 0.288 = 7.1 ohm. The M1 and M2 rails in parallel have
27.9 ohm/um, and each joins an M5 strap through a stack of 17.2 / 3 + 17.2 / 2 + 11.8 / 2 = 20.2 ohm (the stock vias
have 3, 2 and 2 cuts).

* Rail: a rail between two straps of its net carries 0.54 × 2.29 = 1.23 uA/um and drops
  27.9 × 1.23 uA × 5.4² / 8 = 0.13 mV at its middle. Its stack carries 6.7 uA and drops 0.14 mV. The grid below M5
  therefore adds under 0.3 mV at this density.
* Mesh: a resistor model of the M5 and M6 straps with the rails lumped between them gives 25 mV on VDD and 27 mV on
  VSS at the worst point of an interior bump cell, and a combined drop of 25 to 40 mV (3.6% to 5.7%) in the interior.
  The worst point of one net stands near the other net's bump, so the combined worst is less than the sum of the two.
* Edges: VSS bumps start at 50 um, so along the left and bottom edges the nearest VSS bump is 50 um away, and at the
  die's lower-left corner 71 um. The VSS rise there is about 78 mV on a 114 um die. The model gives a combined worst
  of 102 mV (14.5%) at that corner for the packet buffer, and 123 mV (17.6%) for the header parser with its one bump a
  net. Nearly every strap crossing of both dies is above 5% at this density.

The SRAMs' placeholder power (1.345 pJ on each clock edge and 128.9 uW of leakage) adds
(2 × 1.345 pJ / 600 ps + 128.9 uW) / 0.7 V = 6.6 mA for each SRAM at a 600 ps period, 79 mA for twelve, against about
30 mA for the logic at 1.6 W/mm². That current enters the M5 straps over the macros, along the die's top and bottom
edges, so the start's drop near the SRAMs will be higher than the figures above.

At the assumed density, the 5% limit is therefore not met by the start over most of either die, and the mesh drop
under a 50 um lattice, not the rails, sets it. The bars stand as the requirements give them. The start's measured
drop decides how many cells the tool can bring under the limit, and cells that it cannot must be shown unfixable by a
bound (see `Outputs`_) or counted against the bar.

**Timing guard (estimate).** A crossing adds about 0.01 fF, so on a net with a 5 kohm driver it costs
5 kohm × 0.01 fF = 0.05 ps. The kit's extraction rules give 0.10 fF/um of coupling between two minimum-width M5 wires
at minimum spacing (24 nm, one track apart). A strap beside a signal wire on the adjacent track for 10 um adds 1.0 fF,
which costs 5 ps on the same driver, a hundred times a crossing and more than twice the 2 ps guard band. A strap two
tracks away (72 nm) has about 0.037 fF/um, or 1.9 ps over 10 um. The 0.5 fF cap on crossings is 50 crossings, or
2.5 ps on a 5 kohm clock driver.

**Run time (estimate).** One factorization of a net of about 112,000 nodes takes seconds, and the adjoint ranking of
all candidates well under a minute. The 30 minutes of a full-block run go mainly to reading and timing the database
(four scenes in parallel, about 5 minutes), candidate generation (a few minutes), and up to three rounds and one
clean-up of extraction and timing (about 5 minutes each). Three rounds and a clean-up leave little margin, so the
run stops at ``time_limit_s`` with exit status 1 rather than ship an unverified set.
