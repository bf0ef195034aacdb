Change list and report formats
==============================

Every file below is tab-separated text with one header row. Lines that start with ``#`` come before the header row
and carry the file's own header. Change lists are in database units, because they must replay exactly. Reports are
in um, mV, ps and fF.

Change list
-----------

``changes.tsv`` holds one shape a row, in the order in which the shapes are to be added. It starts with four header
lines and the column row:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - content
   * - ``#jessamine-changes 1``
     - format and version; a reader rejects any other version
   * - ``#design<TAB>NAME``
     - block name of the database that the list was made on
   * - ``#fingerprint<TAB>HEX``
     - sha256 of that database file
   * - ``#units<TAB>dbu<TAB>1000``
     - database units a micron
   * - column row
     - ``id group net kind layer x0 y0 x1 y1 cuts anchors hotspot``, in this order

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - column
     - content
   * - id
     - row number, from 1, unique in the file
   * - group
     - id of the candidate that the row belongs to; the rows of one group are added and backed out together
   * - net
     - supply net name (``VDD`` or ``VSS`` as configured)
   * - kind
     - ``wire`` or ``via``
   * - layer
     - for a wire the metal (``M4``), for a via the cut layer (``V4``)
   * - x0 y0 x1 y1
     - integers in dbu; for a wire its rectangle, for a via its landing on both metals (the union of the bottom and
       top enclosures)
   * - cuts
     - for a via the cut array as rows x columns (``1x2``), for a wire ``-``
   * - anchors
     - ``;``-separated points ``LAYER@x,y`` (dbu) where the row must meet existing metal of its net, or ``-``
   * - hotspot
     - id of the hot spot that the row serves (``H3``), or ``-``

The format has not changed since the first release, so its version is still 1 and every list of the first
release is read and replayed as it is. A reader rejects, with a message that names the line number, a first line that is not ``#jessamine-changes 1``, a
column row with a missing, extra, reordered or unknown column, and a data row with the wrong number of fields or a
field that does not parse (a coordinate that is not an integer, a box with x0 > x1 or y0 > y1, an unknown kind, a
layer of the wrong kind, a cut array that is not ``RxC``, an anchor that is not ``LAYER@x,y``). A design that does
not match the configured database is rejected too. The fingerprint is kept for the record, because a replay after a
netlist drop always meets another database.

Example:

.. code-block:: text

   #jessamine-changes 1
   #design	packet_buffer
   #fingerprint	3f1c...9a0e
   #units	dbu	1000
   id	group	net	kind	layer	x0	y0	x1	y1	cuts	anchors	hotspot
   1	7	VDD	wire	M5	9984	1992	10008	7392	-	M6@9996,7248	H3
   2	7	VDD	via	V4	9984	2148	10008	2196	1x1	M4@9996,2172	H3
   3	12	VSS	wire	M4	40032	7968	46008	7992	-	M5@41196,7980;M5@45996,7980	H1

Rows 1 and 2 are one candidate (group 7): an M5 strap over an SRAM that meets an M6 strap at its top end and lands
on the macro's M4 supply pin through one V4 cut. Row 3 is an M4 strap between two VSS M5 straps. The wires stand on
their layers' tracks and end on the 24 nm grid.

Fit report
----------

``jessamine apply`` and ``jessamine augment --replay`` write ``fit.tsv``, one row for each row of the replayed list,
in the list's order. ``apply`` also writes a ``changes.tsv`` of the rows that fit, numbered afresh with their groups
kept. The rules are defined in the specification's section Replay.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - column
     - content
   * - id
     - id of the row in the input list
   * - status
     - ``fits`` or ``skipped``
   * - rule
     - for a skipped row the rule that it breaks: a legality rule by its name (``short``, ``spacing``,
       ``end-spacing``, ``pin-access``, ...), ``anchor``, ``macro``, ``depends``, ``protected``, ``reserve``,
       ``slack-budget``, ``net`` or ``layer``; else ``-``
   * - place
     - ``LAYER x,y`` in um where the rule is broken (for ``reserve`` ``LAYER gcell gx,gy``), else ``-``
   * - net
     - the conflicting net: the signal net that the row shorts or crowds, the clock net beside it, the net on the
       path without budget, the supply net of another group's metal, or the cell whose pin access it blocks; for
       ``depends`` the skipped row that the row met its net through (``row 1``); else ``-``

.. code-block:: text

   id	status	rule	place	net
   1	skipped	protected	M5 9.996,4.992	clk_core_leaf_17
   2	skipped	depends	V5 9.996,7.248	row 1
   3	fits	-	-	-

Here the new routing puts a clock leaf one track from the M5 strap of row 1, and the V5 cut of row 2, which joins the
strap to the M6 strap, is skipped with it because it would land on nothing of its net.

Hot spots
---------

``hotspots.tsv`` has one row for each hot spot drawn during the run, and for each cluster above the hot-spot line or
the drop limit after the run that no hot spot held (see the specification's section Outputs).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - column
     - content
   * - id
     - ``H1``, ``H2``, ..., in the order in which they were drawn, worst first within a draw
   * - x0_um y0_um x1_um y1_um
     - bounding box of the hot spot's cells
   * - cells
     - number of standard cells above the threshold in it
   * - worst_cell
     - instance name of its worst cell in the start
   * - vdd_drop_mv, vss_rise_mv
     - that cell's VDD drop and VSS rise in the start
   * - combined_mv
     - that cell's combined drop in the start
   * - after_combined_mv
     - the worst combined drop among the hot spot's cells after the run
   * - groups
     - ``,``-separated groups added for the hot spot, or ``-``
   * - status
     - ``fixed`` when every cell of the hot spot is below the report threshold after the run, else ``left``
   * - reason
     - for ``left`` one of ``no-free-track``, ``spare-reserve``, ``protected``, ``slack-budget``,
       ``below-tool-layers``, ``macro``, ``time-limit``; for ``fixed`` ``-``

.. code-block:: text

   id	x0_um	y0_um	x1_um	y1_um	cells	worst_cell	vdd_drop_mv	vss_rise_mv	combined_mv	after_combined_mv	groups	status	reason
   H1	1.08	1.08	14.60	9.80	212	u_core/_18211_	21.3	50.2	71.5	57.0	12,13,19	left	no-free-track
   H2	60.20	30.40	66.90	33.10	35	u_sched/_07112_	18.0	7.9	25.9	19.8	7	fixed	-

Unfixable cells
---------------

``unfixable.tsv`` lists the standard cells above the drop limit after the run that are shown unfixable by a lower
bound (see the specification's section Outputs). A cell above the limit without such a bound is not listed here.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - column
     - content
   * - cell
     - instance name
   * - x_um y_um
     - cell centre
   * - after_mv
     - combined drop after the run
   * - best_possible_mv
     - the lower bound, above the drop limit
   * - method
     - ``anchors-at-feed`` or ``near-exhaustive``

.. code-block:: text

   cell	x_um	y_um	after_mv	best_possible_mv	method
   u_core/_18211_	2.31	1.35	57.0	36.2	anchors-at-feed

Timing comparison
-----------------

``verify/timing.tsv`` in the output folder has one row for each scene and check, with the start's figure and the
shipped set's figure, both from the tool's own extraction and timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - column
     - content
   * - scene
     - ``MODE/CORNER`` (``func/slow``)
   * - check
     - ``setup`` or ``hold``
   * - wns_before_ps, wns_after_ps
     - worst negative slack, or the worst slack where it is positive
   * - tns_before_ps, tns_after_ps
     - total negative slack
   * - status
     - ``held`` when neither figure is worse, else ``worse``

.. code-block:: text

   scene	check	wns_before_ps	wns_after_ps	tns_before_ps	tns_after_ps	status
   func/slow	setup	38.2	38.2	0.0	0.0	held
   func/fast	hold	11.4	11.1	0.0	0.0	held

Report
------

``report.txt`` is for people. It begins with a summary table and ends with the hot-spot table (the rows of
``hotspots.tsv``). The summary gives:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - line
     - content
   * - worst VDD drop, worst VSS rise
     - mV and % of supply, before and after
   * - worst combined drop
     - mV and % of supply, before and after
   * - cells above the drop limit
     - count before and after, of which listed unfixable
   * - cells above the limit
     - each cell with its drop after, the hot spot that holds it, that hot spot's reason, and the saturation solve's
       verdict and bound where the cell was examined
   * - cells above the limit, not shown unfixable
     - each cell with its drop after and the best subset's figure found
   * - shapes added
     - count and length for each layer, vias for each cut layer
   * - candidates barred
     - count barred by protection, reserve, timing and legality
   * - timing
     - setup and hold WNS and TNS for each scene, before and after
   * - run time
     - wall time of each stage and in all

Feed file
---------

A block fed over its own supply pins, the default, has no feed file. A block fed directly by bumps names one with
``[feeds] file`` (``source = "points"``, which a file given alone implies), and the tool then holds its points instead
of the pins. The file has the header row ``net bump_x_um bump_y_um layer x_um y_um`` and one feed point a row: the
supply net, the centre of the bump that feeds it, and the metal and point at which the net is held, in um. Lines that
start with ``#`` are comments. Every point must be on a supply net of the configuration and lie on a wire of that
net, and each supply must have at least one point. The same points must go to signoff as its ``[power.sources]``,
with one ``[layer, x, y]`` list a feed point under each net, so that the tool and the judge hold the same nodes.

``python3 -m jessamine.feeds --database DATABASE --feeds FILE --sources FILE`` writes both files for a 50 um bump
lattice with 16 um pads on M6: VDD pads at (25 + 50i, 25 + 50j) um and VSS pads at (50 + 50i, 50 + 50j) um, and for
each pad a point on every same-net M6 strap that crosses its footprint, the point of the strap nearest the pad's
centre. Its feed file begins with ``#generated by jessamine.feeds from DATABASE sha256 HEX``.

.. code-block:: text

   #generated by jessamine.feeds from build/packet_buffer/start/6_final.odb sha256 3f1c...9a0e
   net	bump_x_um	bump_y_um	layer	x_um	y_um
   VDD	25.000	25.000	M6	25.000	19.233
   VDD	25.000	25.000	M6	25.000	24.633
   VDD	25.000	25.000	M6	25.000	30.033
