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
   * - feeds
     - the block's own supply pins (default), or an explicit list of feed points (see `Feed model`_)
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
   * - ``jessamine analyze CONFIG [--out DIR] [--jobs N]``
     - snapshot, instance power, drop map and hot spots of the configured database, with no edits
   * - ``jessamine augment CONFIG --out DIR [--replay FILE] [--jobs N]``
     - full run: ``changes.tsv``, ``augmented.odb``, ``report.txt``, ``hotspots.tsv``, ``unfixable.tsv``,
       ``selection.tsv``, ``batches.tsv``, ``drops_before.tsv``, ``drops_after.tsv``, ``stages.tsv``,
       ``critical.tsv`` and with ``--replay`` ``fit.tsv`` in ``DIR``, and the verification's ``timing.tsv``,
       ``rounds.tsv`` and each failed round's ``charges.tsv`` under ``DIR/verify/``
   * - ``jessamine apply CONFIG --changes FILE --out DIR [--jobs N]``
     - replay of a change list onto the configured database: ``fit.tsv``, ``changes.tsv`` (the rows that fit),
       ``augmented.odb`` and ``stages.tsv`` in ``DIR``

``python3 -m jessamine`` and ``bin/jessamine`` are the same program. ``--jobs`` sets the processes for candidate
generation, the scenes' timing and the extractions of verification. It belongs to the machine, not the block, and
defaults to the cores that the process may use. The exit status is 0 on success, 2 on bad input and 1 on a run that
failed after its input was accepted. On bad input the message names the file, key or line at fault and nothing is
written.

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
     - one ``[[mode]]`` table a mode, names unique; ``vars`` are set as Tcl globals and environment variables before
       the SDC is read. The first mode gives instance power and the clock periods of the critical-net rule.
   * - parasitics
     - rcx_rules
     - none
     - OpenRCX rules, used for the start and for every edited copy
   * - parasitics
     - spef
     - none
     - the start's SPEF for each corner role, which saves one extraction; without ``rcx_rules`` the slow and fast
       SPEF must both be given
   * - activity
     - file, scope
     - required, empty
     - SAIF or VCD and the block's instance path inside it
   * - feeds
     - source
     - ``pins``
     - ``pins`` holds the block's own supply pins, ``points`` the points of ``file``. A ``file`` given alone implies
       ``points``. Any other value, ``pins`` with a file, or ``points`` without one is an input error.
   * - feeds
     - file
     - none
     - explicit feed points, held instead of the supply pins and passed unchanged to signoff as its sources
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
     - one key a metal layer (``M5 = 0.25``)
     - 0.25 for each strap layer
     - share of each gcell's start-free tracks on that layer that must stay free, in [0, 1)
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
     - guard_ps
     - 2.0
     - guard band of the timing guard, ps
   * - limits
     - target_pct
     - none
     - combined drop, % of supply, at which selection stops once the worst unsaturated cell reaches it
   * - timing
     - derate
     - 0.05
     - timing derate applied in every scene, in [0, 0.5)
   * - timing
     - corners
     - slow, fast
     - corners timed in each mode; slow and fast are required, and typical may be added
   * - run
     - rounds
     - 3
     - most verification rounds before the clean-up set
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
     - 600
     - wall-time limit of selection, s, which the run's time limit can cut shorter; selection then stops and
       leaves every open hot spot with the reason ``time-limit``
   * - run
     - time_limit_s
     - 1800
     - wall-time limit of a run, s, within which selection, the refill and the verification rounds are scheduled
       (see `Verification and back-out`_)
   * - run
     - refill_s
     - 120
     - time cap of each refill after a back-out, s; 0 turns the refill off
   * - run
     - round_s
     - 300
     - expected length of a verification round, s, until a round has been measured in the run
   * - run
     - finish_s
     - 420
     - time kept after the last round for the rule check, the change list, the edited copy and the report, s
   * - run
     - overlap_rule_check
     - ``true``
     - runs the rule check of round 1's set beside its timing; with ``false`` the shipped set is checked after
       verification
   * - run
     - written_check_groups
     - 4
     - most groups tried in each pass of the written-copy check (see `Outputs`_); 0 turns the check off

The supply voltage must lie between 0 and 2 V, the percentages between 0 and 100, and ``rounds``, ``batch``,
``batches``, ``window_um``, ``selection_s``, ``time_limit_s``, ``round_s`` and ``finish_s`` must be positive, as must
``--jobs``. ``refill_s`` and ``written_check_groups`` must not be negative, and ``round_s`` and ``finish_s`` together
must leave time for selection within ``time_limit_s``. A configuration that breaks any of these is an input error.

The ``[limits]`` and ``[run]`` defaults are the tool's, and they serve every block. A block's configuration gives its
files, nets, layers, macros, modes, corners and resistances, and the two test blocks set no key of either section.
The defaults follow the 30-minute bar of a full-size run. On the full packet buffer the snapshot, the timing context
and the candidates took about 6 minutes and a verification round two to five. ``selection_s`` holds selection to 10
minutes, and ``finish_s`` keeps 7 minutes for the rule check of the changed region (about 6 minutes on the earlier
full-size start) and the outputs. One round and the finish then always fit, and a second round fits where the rounds
are short. Keys of earlier releases that were made for one block (``limits.hotspot_pct``, ``limits.hotspot_share``,
``run.jobs``) are refused with their reason, never passed over.

The drop limit is the block's share of the chip's 10% drop budget. The package and the top level hold the other
half. In a hierarchy each level gets its own share, because the drops of the levels add, and the shares together stay
within the chip's budget.

Feed model
----------

The block is fed over its own supply pins. Every node of the VDD and VSS pin shapes on the pins' highest layer is
held at the supply voltage (VDD) or at zero (VSS). The stock asap7 grid makes its M6 straps the pins
(``define_pdn_grid -pins M6``), so every M6 strap of each net is held. The sign-off analysis does the same when it is
given no feed points, so the tool and the judge hold the same nodes. The drop that the tool and the bars measure is
therefore the block's own share, from its pins down to the cells. M6 straps that the tool adds are not pins and are
not held.

A block that is fed directly by bumps can give an explicit list of feed points (net, layer, x, y) with ``[feeds]
source = "points"`` and ``file`` (the feed file of the document Change list and report formats). The tool then holds
those points instead of the pins, and the same list is passed unchanged to the sign-off analysis as its sources
(``power.sources``). A supply net with neither pin shapes nor feed points is an input error, because its network has
no fixed node. The tool adds no feed, so the start, the baseline and the tool's result are judged against the same
held nodes.

The first plan fed each net from a 50 um bump lattice with 16 um pads on M6. On the earlier full-size start of the
packet buffer (118 um die) that gave four pads a net, each reaching three M6 straps of its net, and signoff read
211 mV of combined drop (30.2% of VDD) with every standard cell above 5%. Most of it was lateral spreading from four
points a net through M5 and M6. That belongs to the top level's share of the budget, not the block's, so the lattice
is no longer the default. The runs under the lattice are kept in ``runs/lattice/``.

Drop model
----------

The snapshot is read once from the database into arrays.

* **Grid graph.** One graph a supply net. Nodes are via positions, wire ends and junctions of special wires on M1 to
  M6, and one tap node on the M1 rail for each instance supply pin. An edge is a wire piece (sheet resistance times
  length over width) or a via array (cut resistance over the cut count). A bar cut counts as the number of cuts
  that its LEF58 cut class names, as in the sign-off analysis, in the snapshot and in a candidate's update alike.
  Macro supply pins on M4 are nodes of the graph.
* **Loads.** Each instance's current is its total power at the typical corner, from OpenSTA with the workload's
  activity, divided by the supply voltage. Physical-only cells (taps, fill, decap) draw nothing. Macros draw their
  Liberty power at the workload's activity, spread over their supply pins as the sign-off analysis spreads it.
  Current enters at the nodes where the sign-off analysis places it.
* **Solution.** Each net is solved as a resistive network, G v = i, with its pin nodes (or its feed points) held at
  the supply (VDD at the supply voltage, VSS at zero). The matrix is factored once and reused for every right-hand
  side.
* **Combined drop.** A cell's combined drop is its VDD drop plus its VSS rise. Drop is judged over standard cells
  only. No drop is judged at a macro, and a strap over a macro is judged by its connectivity.

The model must agree with the sign-off analysis to within 2% of the worst drop at every standard cell, on each net,
for the start, the baseline and every result of the tool.

**Shapes as read.** Beside each grid the snapshot keeps the net's shapes as the reader found them: its wire and pin
rectangles, every via with its cut boxes and the cuts that each counts for, the instance pin terminals, the source
pins that are held and the wires that a source follows when it is stretched. The metal table (direction, pitch,
sheet resistance and the cut resistance above) is kept with them. A grid can therefore be built again in Python,
with no database, by the same code and from the same shapes, with new shapes added.

**Rebuilt model.** After each batch of selection, the model is built again from the start's shapes as read and the
shapes of every candidate chosen so far, as the change rows write them (wires as boxes, each via as its cut array and
the metal below and above it). Only a net that gained shapes since the last build is built again, and the two nets
are built in processes of their own. The rebuilt model is the model of a snapshot of the written copy, node for node
and edge for edge, and the next batch is ranked and scored on it.

**Updates.** A candidate is scored by an update of the current model, a block of conductance changes among the nodes
of its grid, and the update changes the grid exactly as a snapshot of the written shapes would. The sign-off analysis
cuts each polygon of a net into slices and seeds a node at every via, pin terminal, slice centre and middle of an
edge that two slices share. It folds a node that lies within half a node pitch (ten tracks of the layer) of one kept
before it into that one, and joins each slice's nodes by wire pieces. A via that lands inside a wire piece therefore
splits it at the landing. A V2 that lands on an M2 rail past the reach of the rail node before it takes a node of its
own, and the rail's nodes after it are placed again, on the stock grid 36 nm to the left, up to the node where the
pass along the rail falls back into step with the old one, which can be the end of the rail. Release 1.0 joined each
via to the nearer end of the wire piece that it lands in and kept the old rail nodes.

Each build keeps, for every seed point, the node that it folded into and the number of slices that hold it, and the
update is formed from that record. A slice that a new shape reaches past is cut again from the rectangles of its
polygon as read. A slice that gains a seed has its nodes placed again, in one pass along a rail or strap from the
last node before the first new seed to the node where the pass falls back into step, or over the whole slice where
the analysis places them otherwise. The update is the new wire pieces, vias and pin links of these slices less the
old ones, each pair's sums taken in one order, so that a piece that did not change cancels exactly. A node that is
no longer placed takes the number of a new node on its level, or is tied by 1 mohm to the node that took its seed,
which leaves it without current. A new node on a held pin is held. The candidate's other new nodes carry no current
and are eliminated onto the grid's nodes.

An update holds a few to a few tens of nodes where its vias land among the grid's nodes, and two nodes (M1 and M2)
for every 216 nm of rail whose nodes are placed again, up to about 3,500 on the full packet buffer. An update of more
than 96 nodes keeps a sparse matrix. One of more than 12 nodes is scored by conjugate gradients preconditioned with
the factored grid, which settle to 1e-12 of the net's worst drop in 3 to 45 solves, where the Woodbury identity takes
one solve for each node. One that does not settle in 200 steps is scored by the Woodbury identity.

An update that no change of conductance can give stops the exact forming for that candidate: a node that carries a
load is no longer placed, or a pin of an instance folds into another node, which would move the instance's current.
Such a candidate is wired to the nearer node as in release 1.0, and the log counts it. It did not happen for any
candidate measured at full size or in the reduced block's run, whose cell pins lie on M1, below the tool's layers.

The candidates of one batch can change the same slices (two vias in one wire piece, or two V2 on one rail), so their
updates do not add up. The batch is therefore settled on one update of each net, formed from the shapes of all its
candidates together, and the updated model after the batch equals the rebuilt one to the precision of the solver.

A candidate is ranked by the update that release 1.0 formed until it is first scored, and its exact update is
formed then, on the current grid, in up to ``jobs`` processes, at most four, where there are at least 200 to form.
Forming every exact update at the start of selection took 217 s for the 49,144 candidates of the header parser on a
loaded machine, most of the time that selection had. After each batch, an update keeps its conductances and takes the
rebuilt grid's node numbers where no edge of the grid changed within 2 um of any node of the update or of its vias,
on the same metal level. Any other update still ranks its candidate by the first-order benefit with its old
conductances, renumbered. Before a candidate is scored exactly, its exact update is formed on the current grid. Every update that scores a
candidate exactly is therefore exact, and so is every batch's update, while forming every update again after each
batch would cost 20 to 30 s at full size (see `Sizes and margins`_).

After each batch the updated model (the model that scored the batch, with the batch's update) is compared with the
rebuilt one at every standard cell. ``batches.tsv`` gives, for each batch, the candidates taken, the groups chosen so
far, the worst combined drop of both models, the largest difference on each net in millivolts, as a share of that
net's worst drop in the rebuilt model and at which cell, the candidates left out of the batch on the rebuilt model
(see `Selection`_), and the seconds of the build and of the whole step. The selection stage's note and the report
sum it up.

Hot spots and candidates
------------------------

A hot spot is a cluster of standard cells whose combined drop lies above the hot-spot line. The line is 0.8 of the
combined drop of the worst unsaturated cell, a cell that belongs to no saturated hot spot (see `Selection`_), and it
never lies above the drop limit, so every cell above the limit belongs to a hot spot. A share of 0.8 takes in the
cells that a cut of a fifth must bring down. The line is drawn from the tool's model before every batch, and the
report gives it as a percentage of the supply at the start and at the end.

Two hot cells fall in one cluster when they lie closer than the link, which is read from the block's own grid. It is
the pitch of the supply straps on the lowest metal that the tool's layers reach above the rails (M3 with the default
layers) and that carries straps, a strap being a special wire of either supply that runs along its layer's direction
over at least a quarter of the core. The pitch is the median distance between neighbouring centre lines of one net's
straps, so that straps broken over a macro do not move it. On the stock asap7 grid these are the M5 straps, and the
link is 5.4 um, the span of a rail between two stacks. A grid with no such straps stops the run with status 1. Hot
spots are numbered in the order in which they are drawn, worst first within a draw (H1, H2, ...).

Candidates are generated inside a window of ``window_um`` around each hot spot. A candidate is one strap segment on
one free run of a routing track, with the vias that join it to same-net metal at each crossing, or one via stack
between existing same-net shapes. A strap has the layer's minimum width, or is one wide strap over adjacent free
tracks where the width table and spacing table allow it. A stack from an M2 rail to an M5 strap needs free landing
room on M3 and M4. Over an SRAM, M1 to M3 are blocked, so a new M5 strap lands on the macro's M4 supply pins through
V4 (a landing).

**Compound candidates.** Under pin feeds most of a hot cell's drop lies in its own rail and the stacks at either end
of it (see `Sizes and margins`_). An M4 strap over a rail that joined only the pads of the stock stacks would join
two points at one voltage and score nothing, and a stack from the rail could land only on a strap already taken, so
neither would ever be chosen. A strap's joins therefore include its own stacks down to the same-net rails where the
landing room is legal: a V2 to V4 stack at every rail that an M5 strap crosses, and V2 and V3 through an M3 pad
at least 0.54 um apart along an M4 strap that lies within two tracks of a rail. The strap with its stacks is one
candidate, scored as one low-rank update. A strap is offered in up to three variants, of which at most one is taken:

* with every legal stack down to the rails;
* with only the stacks nearest the hot spot's worst cell (at most two, those within 2.7 um of it where there are
  any), where these are fewer than all;
* with no stacks of its own, only when it is generated again against chosen metal (see `Selection`_), where it
  joins new straps at their crossings.

Only the variant with every stack is ranked on its own. The others are scored beside it and take its place where
they gain more overall or where it is refused, so that a cheap variant never pushes another strap off the shortlist.

Every candidate is held to these rules against every existing shape and every other chosen candidate:

* the technology LEF's width, spacing, end-of-line, minimum-area and cut rules;
* line ends of M4 and M5 on a 24 nm grid and line ends of M6 on a 32 nm grid, which the flow's KLayout deck codes in
  its grid section. The deck's grid section is switched off as installed, so the tool checks these itself;
* landing pads at least at the layer's minimum area (0.002 um² on M4 and M5, 0.0021875 um² on M6), with the pad's
  whole footprint counted in occupancy;
* the via definitions of the stock grid where they fit;
* the pin-access rule of the placement check (below).

**Pin access.** OpenROAD's check_placement, which signoff's placement check runs, marks every placement site under a
special wire on M2 or M3 that is narrower than it is tall, and fails each cell whose sites are marked on a layer that
the cell uses. A cell uses level L and level L + 1 for each shape of a pin on a signal net that lies on M1 to M3, the
level above standing for via access. Via metal and fill patches are passed over. Because sites are whole, a wire
fails a cell that uses its layer where the wire overlaps the cell's box by a positive area, and a wire that only
touches the cell's edge blocks nothing. A candidate with such a wire (an M3 landing pad across a row edge above a
flop with M2 pins, for example) is refused under the cause ``pin-access``. The report counts these refusals as pin
access of the landing pads, and a hot spot left for them has the reason ``no-free-track``.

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
The best candidates are then scored exactly with an update of the factorization, which changes the grid as a
snapshot of the written shapes would (see `Drop model`_).

Candidates are taken in batches of ``batch`` by exact benefit for each unit of track that they consume. A taken
candidate excludes its neighbours on adjacent tracks until the next batch, as in the move-and-fix rule for pads in
Power Grid Verification and Optimization, section 5.1.2.1. After each batch the model is built again from the shapes
chosen so far and factored (see `Drop model`_), and the next batch is ranked on it.

**Hot spots drawn again.** Before every batch the hot spots are drawn again from the model, so that selection works
on whatever is worst now. The cells of saturated hot spots keep their hot spot and take no part in the draw. Of the
other cells, those above the line (see `Hot spots and candidates`_) are clustered. A cluster that holds cells of a
hot spot still open extends that hot spot (the one with the most cells in it), a hot spot with no cell above the line
is fixed until a later draw takes it in again, and any other cluster is a new hot spot. Candidates are generated
inside the window of a new or grown hot spot whose box, grown by a quarter of ``window_um`` on each side, does not lie
inside a window that candidates were already made in. A strap or stack already in the pool is not made again. A hot
spot's candidates are those made for it and every other candidate with a shape inside its window, so a hot spot
drawn inside a window already made in takes the candidates made there.

**Regeneration.** After each batch, the chosen metal becomes part of the layout and candidates are generated again
around it, inside a 10.8 um square at the worst cell of each hot spot that is still open. Within 2.7 um of each
chosen strap they are straps on the layers above and below that cross it, and stacks from the rails up to it: at
every rail crossing of an M5 strap, at least 0.54 um apart along an M4 strap over a rail, and at every fourth M5
track along an M6 strap. Only candidates that land on chosen metal are kept, and none that repeats an earlier one.
New M4 straps thus land on new M5 straps, and two new straps join at their crossing. A candidate that lands on
another's metal depends on it. Wherever a set of candidates is written, timed or shipped, it is first reduced to its
closure: a candidate stays only while every candidate whose metal it lands on stays, repeated until none is left
without its metal.

**Limits after each batch.** After each batch is solved exactly, every cell is compared with its figure before the
batch. A candidate is rejected if it raises the block's worst combined drop, lifts a cell from below the drop limit
to above it, or raises any cell of a saturated hot spot, by more than 0.1 uV. The rejected candidates are removed and
the batch is solved again until no such rise remains. A cell above the limit in a hot spot that is still open may
rise, since almost every strap draws some current past one of them where most cells are above the limit. The
objective's total excess above the limit weighs those rises against the gains.

**Leave-out on the rebuilt model.** Once the batch passes these limits and the timing guard's incremental check, the
model is built from the chosen shapes with the batch's (see `Drop model`_). Where its worst standard cell reads more
than 1% above the updated model at that cell, the batch's candidates with a shape within ``window_um`` of the cell
are each left out of a rebuild, those with a V2 whose centre lies on the cell's own rail of their net first (the rail
through the cell's load node on that net), then by plan distance from the cell's load node, at most eight. The
rebuilds are made side by side in up to ``jobs`` processes, at most four. The candidate whose leave-out lowers the
rebuilt worst cell the most is rejected under the drop limit, where it lowers it by more than 0.1%, and the batch is
solved again. This is done at most twice for a batch. Since the batch's update equals the rebuilt model, it finds
nothing to leave out, apart from a batch whose update could not be formed exactly.

**Saturation.** A hot spot is saturated when no candidate left in its window lowers its worst cell's combined drop by
0.01 mV or more on exact scoring, and out of candidates when none is left at all. Such a hot spot leaves the
objective, but its cells stay in the model as limits (above), and it stays saturated through every later draw. Its
worst cell no longer sets the line, so a cell below 0.8 of it becomes a hot spot once it is the worst of the rest.

**Stop.** Selection stops at the first of these:

* two batches in a row that each lower the worst unsaturated combined drop by less than the minimum gain, 1% of the
  start's worst combined drop. The gain of a batch is taken over the cells that are unsaturated after it, so a hot
  spot given up in the batch counts as no gain. One batch below the minimum is not enough, because a near-tie beside
  the worst cell can be held off for one batch by the exclusion of adjacent tracks;
* a draw in which every hot spot is saturated or out of candidates;
* the worst unsaturated combined drop at or below ``target_pct``, where it is given;
* ``batches`` batches, which marks every open hot spot saturated;
* the deadline, which leaves every open hot spot with the reason ``time-limit``.

Replayed rows (see `Replay`_) are batch zero. The stop test begins from the model that holds them, so a replayed list
that barely moves the new start's worst cell never ends selection. A draw that yields no batch, because every candidate
in reach was refused or gave no gain, is not counted.

``selection.tsv`` gives each batch: the line that its hot spots were drawn at (mV), the hot spots open and new, the
worst unsaturated combined drop before and after the batch (mV) and the candidates taken, under a first line
``#stopped:`` that names the rule that ended selection.

**Time.** The deadline is ``selection_s`` after selection starts, cut where needed to one round's length before the
latest start of a verification round (see `Verification and back-out`_), so that two rounds and the finish still fit
before ``time_limit_s``, since round 1 fails in the ordinary case at full size. A batch is begun only where one as
long as the last still ends by the deadline, and selection also stops after drawing hot spots where the deadline has
passed, since making the candidates of new hot spots can take minutes. The report's stage note says when the
deadline was cut. The
unedited start is timed beside selection. The candidates that selection leaves open are ranked by their first-order gain
for each unit of track on the final model and kept for the refill.

Timing guard
------------

The guard works on endpoints. Setup and hold each have their own budget at every endpoint in every scene (mode and
corner):

   budget = start slack - max(start WNS of the scene, 0) - guard band

with the endpoint's setup slack and the scene's setup WNS for the setup budget, and its hold slack and the scene's
hold WNS for the hold budget. An endpoint whose start setup or hold slack is negative in any scene has no budget at
all, and a budget is never below zero. With this rule no endpoint can pass the scene's WNS, and no endpoint that met
timing can fall below zero, so neither WNS nor TNS can grow within the estimate.

A candidate's added delay on a neighbour net is

   delay = added capacitance × (driver resistance + wire resistance / 2) × (1 + derate)

where the added capacitance is the coupling of its parallel runs and of its crossings, the driver resistance is that
of the net's driver in the scene, and the wire resistance is the sum of the net's resistors in the start's
parasitics (the larger of the two corners). The strap is a supply, so its coupling counts as capacitance to ground.
The delay is charged with its sign for the role of the net:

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

**Port references.** An input or output delay given against a reference pin (``-reference_pin`` of ``set_input_delay`` or ``set_output_delay``)
follows that pin's clock arrival. Delay added on any net of the pin's clock tree therefore moves the port budgets,
whether or not the net lies on the pin's own branch. It is charged to setup at the endpoints of the input ports and to
hold at the output ports, beside the charges of the table above, and the tree net's own slack gives the input ports no
relief. A reference pin that is one of the clock's register pins is chosen from the tree's arrivals (the register
nearest the clock's mean arrival, for example), so a load anywhere on the tree can move the choice to another
register. While any net of the tree carries added load, the port endpoints therefore keep in reserve the spread of the
clock's register latencies about the reference pin in every scene:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - move of the reference
     - setup reserve
     - hold reserve
   * - later: the latest register's late latency less the reference's
     - input ports
     - output ports
   * - earlier: the reference's early latency less the earliest register's
     - output ports
     - input ports

An endpoint that keeps a reserve gets no relief from the slack of the charged nets. The timer gives the reference
pins, their ports, the nets of each clock's tree and the latencies when the timing context is built. A clock tree
that no port delay refers to charges no port.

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
clock nets joined to its clock nets through timing arcs), in proportion to their delay, because port delays that
follow a reference pin move with a load anywhere on its clock's tree (see `Timing guard`_). A charged net's part is
shared among the groups by their own extracted coupling to it. Metal above or below a wire also moves that wire's
coupling to its other neighbours, which no group's coupling shows, so the part of a net that gained with no group
coupled to it is shared evenly among the groups within 1 um of its wires, or left unattributed.

The split ranks metal above or below a wire too low. OpenRCX computes the coupling of two signal wires on different
layers from one side only, and does not change the lower wire's ground and lateral capacitance, whereas supply metal
above a wire changes both. On the test fixture an M4 strap over an M2 run, with M3 wires of other nets between them,
adds 0.090 fF to the net as supply metal but couples only 0.029 fF as a signal net, and an M3 pad one track away adds
0.042 fF either way. No setting of OpenRCX (coupling model tracks, context depth) changes this. The groups that the
split charges most on each failing endpoint are therefore extracted alone. For each, a copy of the start with that
group added as supply metal is written (the edited copy with every other group taken out) and extracted with the
verification's settings, and its gain on each net against the start replaces the group's coupling. Such a group is
charged its own gain on the net, and the other groups share the rest of the net's gain by their coupling. Where the
groups extracted alone already make up the net's gain, or no other group is coupled to it, the gain is shared among
them in proportion to their own gains. The groups are taken in turn across the failing endpoints, largest need
first, down to a tenth of the endpoint's largest share, and at most two for each of ``--jobs`` (two waves of
extractions) are taken in a round. The copies run in the processes shared out to verification, beside the fallback's
timing, and a copy not done within 180 s keeps its group's split. ``rounds.tsv`` gives the number extracted alone in
its ``alone`` column, and ``charges.tsv`` marks each charge ``alone`` or ``split`` in its ``source`` column.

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

**Fallback set.** A fallback set is timed beside round 1 in its own processes, so that a set that passed is at hand
when round 1 fails or the time limit comes. It is drawn from the chosen groups by the timing guard's own estimate.
A group's gain is its first-order gain on the objective of the final model, as for the refill, and its charge is the
largest delay that the guard charges it at any endpoint in any scene. Groups are taken in order of gain for each
picosecond of charge, each with the chosen groups whose metal it lands on, while the summed charge of the whole
fallback at every endpoint stays within a quarter of that endpoint's budget in every scene (see `Timing guard`_),
for setup and hold alike. The fallback's guard also charges at least 0.03 fF to every net of a port reference's
clock tree (see `Timing guard`_) that has a wire or via within 1 um in plan of a group's metal, on any layer: on the
packet buffer extraction found up to 0.022 fF a group between new straps and tree wires two and three layers below
them, which the coupling table leaves out, and the port path at the fast corner's setup WNS fell by 32 fs through
them. Such a group puts load on the tree and meets the reference's reserve, so the fallback leaves it out wherever a
port path holds a scene's WNS. The sum is held rather than each group's charge, because five groups that are each under a
quarter of one endpoint's budget fail together where extraction reads a third above the estimate. A group that does
not fit is passed over with the groups that land on its metal, and the next one is tried. The fallback is therefore
non-empty wherever round 1 is, unless no group fits on its own. The report's notes then name the group that came
closest, with its charge, the endpoint, check and scene, and the quarter of the budget that it exceeded. The stage
note of ``fallback set`` gives the fallback's size and the endpoint whose summed charge comes nearest its quarter.

The fallback is not timed where it holds every chosen group. The timing processes of every set timed at once share
``--jobs``, round 1 first, then the scratch extraction, then the fallback. Where a round passes while the fallback is
still being timed, its timing goes on beside the rule check. It is awaited only where the set that ships needs it
(see Shipping below), and otherwise stopped once the outputs are written, in which case ``rounds.tsv`` records it as
not timed. The fallback ships when round 1 fails and no later round passes, or when the set that verification
shipped was pruned and could not be timed again. The set that ships is chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``shipped_from``
     - when
   * - ``roundN``
     - round N passed (round 1, or a later round after a back-out), and neither the rule check nor the connectivity
       test removed a group of its set
   * - ``pruned``
     - the set that verification shipped lost groups to the rule check or the connectivity test, and the rest
       passed a round of its own
   * - ``fallback``
     - round 1 failed, no later round passed before the rounds ran out or the time limit came, and the fallback
       passed; or a pruned set failed its round or found no room for one, and the fallback passed and lost no
       group to either test
   * - ``cleanup``
     - the rounds ran out with no passing fallback, and the clean-up set passed. The clean-up set is the last round's
       set less every group charged on a failing path in any round and, for endpoints left to the estimate, less
       every group with an estimated effect on them, every group that crosses a clock net and every group within
       1 um of their paths' wires. Where that leaves no group, it is the half of the last round's groups with the
       least estimated effect.
   * - ``written``
     - the written-copy check left groups out and the reduced set passed its round (see `Outputs`_)
   * - ``empty``
     - nothing was chosen, no room was left for round 1, no timed set passed, the time limit came after round 1
       with no passing fallback, or a pruned set could not ship and no fallback could take its place

``DIR/verify/timing.tsv`` gives the start's figures and those of the set that ships in every scene, and
``report.txt`` names the round that timed them. Each timed set's folder under ``DIR/verify/`` holds its own
``timing.tsv``. ``DIR/verify/rounds.tsv`` has one row for each timed set in the order of timing, the fallback after
round 1 (and a row ``empty`` when the empty set ships). Each row gives the set's size, whether it passed, the worse
figures, the groups removed after it, the number of locked nets, the cause, how many groups were extracted alone,
the seconds taken to write the copy, to extract and time it, to extract the scratch copy beside it, to extract
groups alone, to back out and to refill, the set's lowest setup WNS, setup TNS, hold WNS and hold TNS over the
scenes (ps, ``-`` where it was not timed), and whether it shipped.

Each failed round's folder holds ``charges.tsv``, with one row for each group charged on a net of a fallen endpoint:
the scene, check and endpoint, its fall, shortfall and need (ps), whether the fall was traced through the endpoint's
own path, its clock tree or both, the net and its extracted gain (fF), the group, its coupling to the net in the
scratch copy or its own gain where it was extracted alone (fF), its share of the fall (ps), and ``split`` or
``alone``. A net that gained with no group coupled to it has one row, marked ``nearness`` where its gain was shared
among the groups within 1 um. An endpoint that no charge reaches is marked ``unexplained``.

**Run time.** A round is measured from the writing of its copy to the last file that its timing wrote. A round's
expected length is the longest one measured so far in the run, the start's own timing included where it was not
reused, or ``round_s`` before any is measured. The latest start of a round is the time limit less ``finish_s`` less
that length, and selection ends by it (see `Selection`_). Round 1 is timed where it can end before the time limit.
Where it cannot, no round is timed, nothing ships, and a note of the report says why. A run in which the latest
start passes while round 1 waits for the start's timing stops with exit status 1. A later round, the clean-up and
the round of a pruned set start only while a round as long as the longest measured one still ends before the time
limit less ``finish_s``. Otherwise the fallback ships if it passed, and the empty set if not. A refill searches until
``refill_s`` has passed or the latest round start comes, whichever is first, and takes no more groups than were
removed. No refill is made where no further round would fit.

**Rule check.** The router's checker and the tool's own deck rules run on the changed region. With
``overlap_rule_check`` on, the check of round 1's set runs beside round 1's timing, on a copy of the start that holds
the whole set, and a group that it flags is removed from whatever set ships. Groups that a refill added are checked
alone afterwards on a copy that holds the whole shipped set. Where less time is left than the check of round 1
took, they are left out unchecked and a note of the report says so. With ``overlap_rule_check`` off, the shipped set
is checked after verification. A shape that the check flags is removed with every shape that depends on it, and the
removed groups are listed in ``drc_removed.tsv``.

**Connectivity.** Every remaining shape must connect to its net through the graph of the written ``augmented.odb``.
A group with a shape that does not is removed with every group that lands on its metal, the outputs are written and
checked again, and ``connectivity_removed.tsv`` lists the group, row, net and reason of each such shape.

**Shipping.** Removing metal can cost timing too (a strap beside a data net that added hold margin, for example), so
the set that ships is always one that was timed exactly as it is written. Where the rule check or the connectivity
test removed a group from the set that verification shipped, the rest is timed again as it was written to
``augmented.odb``, in a round named ``pruned`` under ``DIR/verify/pruned/``, compared with the start at 1 fs as every
round is. Where it passes, it ships. Where it fails, or no round fits before the time limit (see Run time above), the
last set that was timed exactly as it would ship is written instead: the fallback where it passed, is not the set
that verification shipped, was covered by the rule check and lost no group to either test, else the empty set. The fallback's
timing is then awaited while the time limit less ``finish_s`` allows, and stopped after that. A note of the report
names the groups removed and why the pruned set did not ship. ``changes.tsv``, ``augmented.odb``, ``timing.tsv``,
``rounds.tsv``, the shipped row of ``critical.tsv`` and the report's timing table always describe the set that
ships.

Replay
------

A change list is replayed onto a routed database after a netlist drop, by ``jessamine augment --replay`` or by
``jessamine apply``. Each row is judged on the new database exactly as a new candidate is, with the snapshot, timing
context, protection and reserve of that database, and the judgement is written to ``fit.tsv``. ``augment`` judges the
rows in a stage of its own after the timing context and before candidate generation. ``apply`` does the same
judgement without instance power, a drop model, extraction or timing, and writes the rows that fit to a copy.

Groups are judged in the order of the list, except that a group is judged after every group whose metal it lands
on. The rows of a group are judged in these steps:

#. Every end of a via that no wire of its group holds, and every anchor of a wire, must lie on metal of the row's net
   outside the group: the new database's, or that of a group accepted before it, with a node of the net's graph at
   the via.
#. No new metal may lie within one track of a protected net on its own layer. Metal inside existing metal of its net
   or inside a wire of its own group is exempt.
#. The rows are held to the rules of `Hot spots and candidates`_ against the new database, each other and the
   groups accepted so far, the last also as selection's legality gate holds chosen candidates against each other.
#. The rows left form one candidate with the group's id. It must keep each protected net under its crossing cap,
   leave every gcell its spare tracks, and keep every endpoint within its slack budget, as a candidate in selection
   must.

A row that fails a step is skipped with its rule, place and conflicting net. Where the crossing cap or a slack budget
fails, the wires of the group that couple to the net named are skipped, and where the reserve fails, the wires that
use the gcell. Where no wire is named, every row left in the group is skipped. After each skip, every row that met
its net only through a skipped row is skipped too, with rule ``depends`` and that row as its reason, so that nothing
floating is written:

* a via with an end on a skipped wire, or on the metal of a skipped row of another group;
* a wire that had two or more joins (vias, overlapping wires of its group, anchors) and is left with one, since it
  would carry no current;
* every row that no longer reaches a landing outside its group.

The rows that are left of a group form its candidate and are added or backed out together. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rule
     - meaning
   * - a legality rule
     - the row breaks that rule of the technology or of the deck (``short``, ``spacing``, ``end-spacing``,
       ``corner-spacing``, ``min-area``, ``pin-access``, ``cut-spacing`` and the others of `Hot spots and
       candidates`_) against new routing, its own group or a group accepted before it
   * - anchor
     - an end that must meet metal of its net outside the group meets none
   * - macro
     - that end lies on a macro's pin or obstruction, or the row overlaps a macro that moved or changed
   * - depends
     - the row met its net only through a skipped row
   * - protected
     - the row is within one track of a protected net (a new clock wire, for example), or a crossing would take a
       protected net over its cap
   * - reserve
     - the row would take a gcell below its spare tracks
   * - slack-budget
     - the row couples to a net whose endpoints have no budget left (a path without budget)
   * - net
     - the row's net is not a supply net of the configuration, or differs from the first row of its group
   * - layer
     - the new technology has no such layer or via

In ``augment``, the groups that fit are judged against a timing guard of their own and then enter selection as
chosen candidates on the unedited new start (batch zero), so that selection books them again in its own guard and
gates. A replayed group serves the hot spot of the new start whose box, grown by half of ``window_um``, its metal
meets, the nearest first, or none. New candidates are numbered after the largest group id of the list. Selection
then goes on with its own batches, and the stop test does not count batch zero. The replayed groups are verified
with the tool's own shapes and backed out like them. The report counts the rows replayed, those skipped by rule, and
those backed out and shipped, and names the replayed groups that were backed out.

A change list made on another design than the configured database's is an input error, found before anything is
written. The fingerprint is kept for the record only, since a replay after a netlist drop always meets another
database.

Outputs
-------

The formats of ``changes.tsv``, ``fit.tsv``, ``hotspots.tsv``, ``unfixable.tsv``, ``timing.tsv`` and ``report.txt``
are given in the document Change list and report formats. ``rounds.tsv`` and ``charges.tsv`` are described under
`Verification and back-out`_.

**After figures.** The report's after figures, ``drops_after.tsv`` and each hot spot's after drop come from a
snapshot of the written ``augmented.odb`` (under ``DIR/written/``), solved with the start's instance power, since no
cell changes. The start's model with the shipped shapes added by low-rank updates, which the saturation solve and
the written-copy check use, is compared with it at every standard cell, and the report's notes give the largest
difference on each net in millivolts, as a share of that net's worst drop, and at which cell. The model rebuilt from
the shipped shapes, as selection rebuilds its model after each batch, is compared the same way. It must read zero,
apart from the rounding of sums, since it is built from the same shapes by the same code. A written copy whose
instances differ from the start's stops the run with status 1. A run that ships nothing writes no copy and reports
the start's model.

**Written-copy check.** A new V2 on an M2 rail makes the snapshot place the rail's nodes again, as the sign-off
analysis does (see `Drop model`_). This moves the nodes of the rail's V1 arrays and can make a hot spot worse in the
written copy while the updates score a gain. Selection scores each candidate by its update, and the leave-out on
the rebuilt model (see `Selection`_) rejects such a candidate only where it raises the batch's worst cell and lies
among the eight tried. A group that raises another cell, or that the back-out and refill bring together with others
that selection never rebuilt as one set, is left to this check. On the reduced packet buffer the leave-out now
rejects the group that this check used to remove (its V2 lands on the worst cell's own VDD rail, and the rebuilt
worst reads 6.10 mV with it and 5.84 mV without), and the check then finds the written copy below the updated model
at that cell and leaves nothing out. The written model is checked once its figures are taken, where at least one
group shipped and ``written_check_groups`` is above 0. The standard cell with the worst combined drop in
the written model is found, and its written figure is compared with that of the start's model with the shipped shapes
added by updates. Where the written figure is higher than the updated one by more than 1% of the written figure, up to ``written_check_groups`` shipped
groups with a shape within ``window_um`` in plan of the cell's box are tried. A group whose removal would leave no
group is not tried and takes no place among them. The cell's own rails are the M2 rails of either net whose centre
line lies between the bottom and top edges of the cell's box (edges included) and that overlap the box along the
row. A rail runs on through same-net pieces that touch it on its line, and only its part within ``window_um`` of the
box along the rail counts. Groups with a V2 centred on an own rail of their net are tried first, those of the net with
the larger share of the cell's written combined drop ahead of the other net's (VDD where the shares are equal). The
other groups follow. Each of these three sets is taken nearest first by the plan distance from a group's nearest
shape to the cell's box, and groups at the same distance in the order in which they shipped. For each group tried,
the start is written again with the shipped set less that group, reduced to its closure and numbered as in the
change list, and that copy is snapshotted and solved with the start's instance power as the written copy is. The
copies are made side by side in up to ``--jobs`` processes, under ``DIR/written_check/``. The group whose removal
lowers the worst combined drop over standard cells the most is left out, provided that it lowers it by more than
0.1%. The check is then repeated once, with the same 1% test, from the reduced set at its own worst cell. At most two groups are left out in
this way, each with any group that lands on its metal. A copy that cannot be written or read leaves its group in,
and the report's notes name it. Where no copy of a pass could be made, the pass ends with a note that says so.

Removing metal also changes the coupling of signal wires. A reduced set is therefore timed in one more verification
round, under ``DIR/verify/written/``, and compared with the start at 1 fs as every round is. Its row in
``rounds.tsv`` is named ``written``. Where it passes, the reduced set ships and the row of the round that shipped
before is marked as not shipped, and ``changes.tsv``, ``augmented.odb``,
the connectivity check, the after figures, ``timing.tsv`` and the shipped row of ``critical.tsv`` are those of the
reduced set. A reduced set whose written copy fails the connectivity test stops the run with exit status 1. Where
its round fails or cannot be run, the groups go back and the set that verification shipped stands. The check is
skipped where less time is left before ``time_limit_s`` than twice the length of the snapshot of the written
copy plus the length of the last verification round (the fallback is not counted). The report gives a note for each
group left out, with its id, the cell at which its pass began, and the written worst combined drop before and after in millivolts.
Otherwise a note says why the check did not run or left nothing out. ``stages.tsv`` has a row ``written-copy check``
whose note gives the outcome.

``stages.tsv`` has one row for each stage, with its name, its start and length in seconds from the start of the
command, and a note (the groups that selection took and whether its time was cut, for example). The report's stage-time table
gives the same rows and the run's wall time. The first stage, ``input checks``, holds the reading of the configuration
and the change list and the checks of the feeds and the design, and a replay has a stage ``replay``, so that the wall
time runs from the start of the command to the written result. A stage that starts before the one above it ends ran
beside it: the start's timing beside selection, and the fallback and the rule check beside round 1.

``critical.tsv`` gives, for the set chosen by selection, the groups timed in any round and the set shipped with
timing kept, the number of groups within coupling distance of a critical net and the number of their shapes whose
own coupling reaches one, each for the nets near the setup WNS, those near the hold
WNS and either (columns ``set``, ``check``, ``groups``, ``shapes``). Vias couple to no net in this count. The
report's table of straps beside critical nets gives the same figures, the number of critical nets near the setup and
near the hold WNS among the nets that candidates couple to, and the clock periods that the rule used. Where no timed
set shipped, the shipped row counts nothing. Among the nets that the chosen and the open candidates couple to, a net
is critical when its setup slack at the slow corner of any mode is under 10% of the period of the clock that captures
its worst path, or when its hold slack in any scene is within 5 ps of that scene's hold WNS. A clock net is critical
when an endpoint that it captures or launches to is near either WNS by the same rules. The periods come from the SDC
as the timer wrote it for the first mode, and an endpoint that no clock's source reaches takes the longest period. A
run with no clock period or no slow-corner scene stops with exit status 1. Coupling distance is a parallel run within
the layer's coupling table, or a crossing on the next layer.

Every hot spot drawn during the run is reported, and so is every cluster of cells above the line or the limit after the
run that no hot spot holds (cells lifted by a back-out, or above the line drawn from the drops after the last batch).
The line after the run is drawn from the written copy's drops, with the cells of hot spots that ended saturated or out
of candidates left out as in selection. A hot spot whose worst cell ends at or below that line, or at or below
``target_pct`` where it is given, is fixed. Each other hot spot is left over and gets one reason from a fixed list:
``no-free-track`` (no free track in reach), ``spare-reserve`` (the free tracks are held as spare), ``protected`` (the
neighbours are protected), ``slack-budget`` (the neighbours are out of slack budget), ``below-tool-layers`` (the drop is
held below M4, in rails and stacks that the tool cannot change), ``macro`` (a macro is in the way), or ``time-limit``
(selection reached its deadline while the hot spot could still gain, or before it was drawn). Every standard cell above
the drop limit after the run belongs to a hot spot, and ``report.txt`` lists each one with that hot spot and its reason,
and with the saturation solve's verdict and bound where the cell was examined.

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

* a configuration file that is missing or not TOML, an unknown section or key, a key of an earlier release that is no
  longer a setting (the message gives the rule that replaced it), a wrong type, a missing input file, an unknown
  layer, or a strap or stack layer outside M4 to M6 or V2 to V5;
* a value outside its range, a ``--jobs`` that is not a positive count, a ``feeds.source`` that does not match
  ``feeds.file``, or ``round_s`` and ``finish_s`` that leave no time for selection (see `Configuration`_);
* an output folder that holds the input database;
* a supply net that is not in the database, a supply net with neither pin shapes nor feed points, or a loaded piece
  of a supply net that reaches no held node;
* a feed list that cannot be parsed or has no point for one of the supplies, or a feed point that lies on no wire of
  its net;
* a change list with another version, an unknown column, a line that cannot be parsed, or a design that does not
  match.

A run that fails after its input was accepted (a tool crash, a time-out, an unread report, a grid with no straps to
read the link from) exits with status 1 and leaves the database untouched.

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
   * - no new DRC violation, open or short, legal placement, and every added shape connected to its net
     - signoff ``routing``, ``drc``, ``lvs``, ``placement`` and ``grid``
   * - model within 2% of the worst drop at every standard cell
     - the model's voltages against signoff's ``ir`` output
   * - model that ranks each batch within 2% of the worst drop at every standard cell, on each net
     - the model rebuilt after every batch against a snapshot of the chosen shapes (the report's note on the shipped
       set), and the updated model against the rebuilt one in ``batches.tsv``
   * - spare-track reserve held, and an ECO route still completes
     - reserve count from the database, and an incremental reroute of a set of nets on the edited block
   * - full-block run under 30 minutes
     - wall time of ``jessamine augment`` from the start of the command to the written result, a replay included
   * - straps placed next to timing-critical nets, with timing kept
     - the shipped row of ``critical.tsv``, and signoff ``timing`` as above

The first release meets the bars on the packet buffer. The second release meets them on the header parser and on
the packet buffer after a netlist drop that widens its scheduler, with the first change list replayed.

The baseline is the script that a block owner would write. It takes a 100 um square centred on the start's worst
standard cell, clipped to the core, and fills every free track of M5 and M6 in it with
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

**Grid nodes a net (estimate).** Rails run on M1 and M2 along every row edge, so each net has a rail every 0.54 um:
111.6 / 0.54 = 207 rails. M5 and M6 straps stand at a 5.4 um pitch for each net, 21 of each. The stock grid joins
every rail to every M5 strap of its net with a V2, V3 and V4 stack outside the macros and their halos, so each net
has up to 207 × 21 = 4,347 stacks with a node on each of M1 to M5 (21,735 nodes) and 21 × 21 = 441 M5 to M6
crossings with a node on M6 (441 nodes). One tap node on the rail for each instance supply pin adds about 45,000 for
the logic cells and about as many again for fill, decap and tap cells, since at 65% utilization about one gap of
free row lies beside each cell. That is about 112,000 nodes a net for the packet buffer, and about 60,000 for the
header parser.

**Expected drop of the start (estimate).** The earlier full-size start drew 57.5 mW at the typical corner with the
workload's activity, 34.4 mW of it in the SRAMs at their placeholder power. The other 23.1 mW is drawn by the
standard cells over the core less the SRAMs, 13,385 - 3,056 = 10,329 um², which is 2.24 uW/um² or 3.19 uA/um² at
0.7 V. With the M6 straps held, a cell's current runs along its M1 and M2 rail to the nearest stack, up the V2 to V4
stack to an M5 strap, along the strap to the nearest M6 strap of its net, and up through the M5-M6 via. Each M5-M6
crossing serves 5.4 × 5.4 um of logic and each stack 0.54 × 5.4 um, and a piece that is held at both ends and loaded
evenly drops I × R / 8 at its middle. For one net:

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - piece
     - geometry of the stock grid
     - resistance
     - current
     - drop
   * - M5-M6 via
     - via5_6, 2 cuts of 11.8 ohm
     - 5.9 ohm
     - 93.2 uA
     - 0.55 mV
   * - M5 between M6 straps
     - 0.12 um wide, 5.4 um long
     - 20.8 ohm
     - 93.2 uA
     - 0.24 mV
   * - V2 to V4 stack
     - 3, 2 and 2 cuts (17.2, 17.2 and 11.8 ohm a cut)
     - 20.2 ohm
     - 9.3 uA
     - 0.19 mV
   * - M1 and M2 rails between stacks
     - 0.018 um wide each, 27.9 ohm/um together, 5.4 um long
     - 150.7 ohm
     - 9.3 uA
     - 0.18 mV

Under an even load these add to about 1.2 mV a net. A resistor patch of the grid with every M6 node held gives
1.31 mV, or 2.6 mV combined (0.37% of VDD), since VSS mirrors VDD. The drop is set instead by local currents. The
clock trees' 421 BUFx24 buffers draw 9.1 of the 23.1 mW, and the heaviest of them draws 50.5 uW (72.1 uA) over its
1.62 um width. Midway between two stacks it reaches each through half a span and a stack,
(75.3 + 20.2) / 2 = 47.8 ohm, so it drops 3.45 mV of its own, and the patch gives 7.8 mV combined (1.1%). The stock
grid leaves out the stacks of an M5 strap inside a macro's halo, so a rail that ends at the halo runs up to one strap
pitch beyond its last stack (5.12 um on VDD and 5.38 um on VSS in the earlier start). The heaviest buffer at the end
of a 5.4 um stub reaches its stack through 27.9 × 4.59 + 20.2 = 148 ohm, 10.7 mV of its own, and the patch gives
22.5 mV combined (3.2%).

The tool's model of the earlier start with every M6 node held (``python3 doc/drop_estimate.py --snapshot FOLDER``,
with the snapshot that ``jessamine analyze`` wrote for that start) gives a worst combined drop of 12.23 mV (1.75%)
and a mean over standard cells of 1.17 mV. The worst cell is a clock buffer of 43.2 uA whose centre lies 4.2 um out
on a 5.12 um stub beside a descriptor SRAM, for which the patch gives 14.0 mV, so the patch reads about 15% high.
With the macros' current set to zero the model's worst cell does not move, so the SRAMs' placeholder power does not
set the standard cells' drop under pin feeds. The new start runs the port clock at 760 ps rather than 800 ps, so its
logic draws a few percent more, and its drop scales with that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, combined over standard cells
     - estimate
     - new start, signoff ``ir``
   * - worst drop
     - 12 to 23 mV (1.8% to 3.2%)
     - 13.98 mV (2.0%), at a port clock buffer of 52.8 uA
   * - cells above 5% of VDD (35 mV)
     - none
     - none

The judged start (``runs/second_start/packet_buffer_start``) confirms it: the 5% limit holds there, and the 20% cut and the
baseline are the binding drop bars.
Nearly all of the worst cells' drop lies in their own rail and stack, so the cut has to come from metal below M5
(M4 straps over the rails and new stacks down to them). The M5 and M6 paths above carry under a millivolt a net.

**Timing guard (estimate).** The guard's estimate of a net's added delay is the added capacitance times the driver
resistance plus half the wire resistance, times 1.05 for the derate. A crossing adds about 0.01 fF, so on a short net
with a 5 kohm driver it costs 0.01 fF × 5 kohm × 1.05 = 0.053 ps. The kit's extraction rules give 0.10 fF/um of
coupling between two minimum-width M5 wires at minimum spacing (24 nm, one track apart). A strap beside a signal wire
on the adjacent track for 10 um adds 1.0 fF, which costs 5.3 ps on the same driver, a hundred times a crossing and
more than twice the 2 ps guard band. A strap two tracks away (72 nm) has about 0.037 fF/um, or 1.9 ps over 10 um. The
0.5 fF cap on crossings is 50 crossings, or 2.6 ps on a 5 kohm clock driver.

**Run time (estimate).** One factorization of a net of about 112,000 nodes takes seconds, and the adjoint ranking of
all candidates well under a minute. The full-block run on the lattice-fed start (``runs/lattice/packet_buffer_tool``)
took 1,513 s with its stages in series: the snapshot and instance power ended at 95 s, the timing context at 198 s,
candidate generation at 260 s, selection (capped at 10 minutes) at 882 s, two rounds of verification at 1,154 s and
the rule check of the changed region at 1,509 s. A round of extraction and timing was estimated at up to 5 minutes
and the rule check took 6, so a run whose round 1 fails can pass 30 minutes before its refill. The run is therefore
held to ``time_limit_s`` by the rules of `Verification and back-out`_: selection ends in time for two rounds and the
finish, the rule check of round 1's set runs beside its timing, a later round starts only where it can still end in
time, and the fallback set timed beside round 1 leaves a non-empty set that passed where no later round does, or
where a set pruned by the rule check cannot be timed again. The tool's defaults hold every run to 1,800 s, with 600 s
for selection and ``finish_s`` of 420 s for the rule check and the output.
On the second start, judged trials of the tool took 465 s and 703 s on 6 jobs (``runs/second_start/packet_buffer_tool_trials``,
which gives each stage's time).

**Rebuild after a batch (measured).** The full packet buffer's grids have about 179,000 nodes a net. With the release
run's 40 groups (467 rows) the two nets were built again in 9 to 10 s, each in its own process (14 to 16 s in one),
and the rebuilt model equals the snapshot of the release run's written copy at every node and edge. Where the
leave-out on the rebuilt model runs, eight leave-outs of one net took 24.7 s on three processes, and a build of one
net peaks at about 1.2 GB, so at most four run at once.

**Exact updates (measured).** On the full packet buffer the start's two networks were built in Python and checked
against the snapshot's own in 9 to 11 s on three processes, and the exact updates of the 8,539 candidates that
generation makes around the start's two hot spots were formed in 36 to 44 s on three processes, where release 1.0's
took 7.5 s in one, on a machine that was running two other flows. Half of these updates hold at most 9 nodes, one in
ten more than 37, and the largest, where a V2 places a rail's nodes again to its end, 3,507. None had to be wired to
the nearer node. Five of them, the two largest among them, agreed with a model rebuilt with the candidate alone to
1.2e-11% of the worst drop on each net, where release 1.0's missed by up to 4.0%. Twelve candidates taken together
agreed to the same precision on their joint update, while their exact updates added one by one missed by 2.9% (VSS)
and release 1.0's by 3.4%. After a rebuild with 10 of the release run's groups, 4,957 updates were carried over in
3.7 s and the other 3,582 would have taken 19.6 s to form again, and with all 40 groups 2,986 were carried over in
2.7 s and 5,553 would have taken 26.4 s, so an update is formed again only once its candidate is scored. One solve of
the factored grid takes about 23 ms. An update of 104 to 119 nodes is scored by conjugate gradients in 1.6 to 2.9 s,
and one of 2,500 to 3,500 nodes in 4 to 7 s, where the Woodbury identity took 53 s for one of about 110 nodes.
In the first full-size run with exact updates formed at the start of selection (the packet buffer's start, on a
machine running two full-size flows and four signoff judgements), the 8,358 updates took 53.7 s on four processes, and
selection fitted one batch. Exact updates are now formed as their candidates are first scored, which costs each batch
a few seconds for the candidates that it scores, with the scoring of large updates on top.

On the reduced packet buffer each batch's step took 1.1 to 2.2 s, and the updated model equalled the rebuilt one
after each of its four batches.
