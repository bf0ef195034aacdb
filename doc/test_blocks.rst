Test blocks
===========

Two blocks are written for the tool as compact, parameterized SystemVerilog and taken through the stock
OpenROAD-flow-scripts asap7 flow at about 65% utilization, with the stock grid and every repair step on. Each has a
clock mux whose select sets the second mode by case analysis, a self-checking smoke testbench, and a workload run
whose activity feeds the tool and signoff's power check. Both blocks are fed over their own M6 pins, which the stock
grid makes of its M6 straps, so neither the tool's configuration nor signoff's gives feed points. The tool never
reads a block's name.

.. list-table::
   :header-rows: 1
   :widths: 25 15 35 25

   * - block
     - size
     - clocks
     - memories
   * - packet buffer and output scheduler (``packet_buffer``)
     - about 45,000 cells
     - port clock, and core clock through a mux with a bypass clock
     - 12 fakeram7 SRAMs for packet memory and descriptor queues
   * - header parser (second release)
     - about 25,000 cells
     - parser clock through a mux with a bypass clock
     - none

Packet buffer
-------------

The packet buffer takes packets from its ingress ports in the port clock domain, stores them in paged packet memory
in the core clock domain, queues a descriptor for each packet by egress port and class, and sends the packets out of
its egress ports in the port domain. Port and core domains meet in Gray-pointer FIFOs, one for each ingress port and
one for each egress port. A scheduler serves the classes of each egress port by deficit round robin.

A packet is a run of words from one with ``sop`` to one with ``eop`` (one word may carry both). The first word names
the egress port in its low bits and the class in the bits above them. A packet holds at most one page. A longer
packet is cut at the page's end and marked as an error, and so is a packet that a new ``sop`` interrupts. An egress
word with ``err`` set ends a packet that is not to be trusted. Words that arrive outside a packet are dropped.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - parameter
     - value
     - meaning
   * - NUM_PORTS
     - 8
     - ingress ports, and egress ports
   * - DATA_WIDTH
     - 32
     - bits a word
   * - NUM_BANKS
     - 8
     - packet memory banks, one SRAM each
   * - NUM_DESC_MEMS
     - 4
     - descriptor memories, one SRAM each, serving two egress ports each
   * - NUM_CLASSES
     - 4
     - classes of each egress port, set by the define ``PB_CLASSES`` (4 when it is not given, 8 in the netlist
       drop)
   * - PAGE_WORDS
     - 32
     - words a page, striped over the banks
   * - FIFO_DEPTH
     - 8
     - entries of each clock-crossing FIFO
   * - QUANTA
     - 32, 24, 16, 8
     - deficit round-robin quantum of each class in words, derived from NUM_CLASSES as 8 × (NUM_CLASSES − c) for
       class c, so 64 down to 8 with eight classes. The RTL derives it for four and eight classes only.

With 256 rows a bank, a page takes 32 / 8 = 4 rows of every bank, so packet memory holds 256 / 4 = 64 pages.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - port
     - direction
     - width
     - function
   * - port_clk
     - in
     - 1
     - port domain clock
   * - port_rst_n
     - in
     - 1
     - port domain reset, asserted low
   * - core_clk
     - in
     - 1
     - core domain clock in the main mode
   * - bypass_clk
     - in
     - 1
     - core domain clock in the bypass mode
   * - clk_sel
     - in
     - 1
     - core clock select, static in each mode (0 core_clk, 1 bypass_clk)
   * - core_rst_n
     - in
     - 1
     - core domain reset, asserted low
   * - in_valid
     - in
     - NUM_PORTS
     - ingress word valid, one bit a port
   * - in_ready
     - out
     - NUM_PORTS
     - ingress word accepted when valid and ready are both high
   * - in_data
     - in
     - NUM_PORTS × DATA_WIDTH
     - ingress word
   * - in_sop, in_eop
     - in
     - NUM_PORTS each
     - first and last word of a packet
   * - out_valid
     - out
     - NUM_PORTS
     - egress word valid
   * - out_ready
     - in
     - NUM_PORTS
     - egress word taken when valid and ready are both high
   * - out_data
     - out
     - NUM_PORTS × DATA_WIDTH
     - egress word
   * - out_sop, out_eop
     - out
     - NUM_PORTS each
     - first and last word of a packet
   * - out_err
     - out
     - NUM_PORTS
     - the packet that this word ends is in error

Every port but the clocks and resets is in the port clock domain. No port is on a divided clock.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - reaches
   * - port_clk
     - 760 ps
     - ports, the port side of every FIFO, egress ports
   * - core_clk
     - 1000 ps
     - through the mux: writers, readers, free list, descriptor queues, SRAMs
   * - bypass_clk
     - 1000 ps
     - the same, in the bypass mode

The periods are those of ``designs/packet_buffer/constraint.sdc`` (``port_period``, ``core_period`` and
``bypass_period``), for the full and the reduced block alike. They are set so that the start's setup WNS at the slow
corner in ``func`` is between 5% and 10% of each clock's period, which the start's measured WNS confirms or changes.
Every clock has 20 ps of setup and 10 ps of hold uncertainty. The two modes are set by case analysis on ``clk_sel``:
``func`` holds it at 0 and ``bypass`` at 1, so one clock at a time reaches the core. For the flow's own runs, which
set no mode, the core and bypass clocks are logically exclusive instead.

The port interface is timed against the port clock at its mean arrival. Input and output delays take as their
reference pin the register of the port clock that lies nearest the clock's mean arrival (``at_mean_arrival`` from
signoff's SDC helpers), so they move with that register's clock arrival. The data inputs have an input delay of 40%
of the port period for setup and 5% for hold, and the outputs an output delay of 40% for setup and zero for hold.
Every input is driven by a BUFx2_ASAP7_75t_R, and every output drives 3 fF.

Port and core clocks are asynchronous. Words and Gray pointers cross through two-stage synchronizers, so the crossing
paths are bounded to one period of the receiving clock and have no hold check. The resets are bounded to the
shortest period and have no hold check either.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - macro
     - count
     - use
   * - fakeram7_256x32
     - 8
     - packet memory banks, 256 rows of 32 bits
   * - fakeram7_64x21
     - 4
     - descriptor queues of two egress ports each, 64 entries of 21 bits in eight queues of eight (two ports,
       four classes)

The SRAMs stand in back-to-back pairs along the top and bottom edges of the core, with their pin edges facing a
channel of logic. Their Liberty power is the kit's placeholder (1.345 pJ on each clock edge and 128.9 uW of leakage
for every size), which the sign-off analysis loads onto their supply pins.

Resets
~~~~~~

.. reset rules start

Each clock domain of the packet buffer has its own reset (``port_rst_n``, ``core_rst_n``), asserted asynchronously
and released through a two-stage synchronizer in each domain that it reaches. The rules below hold for a reset of
either domain alone, and the reference model of the testbench follows them.

* A reset of one domain also resets the far side of every FIFO between the domains, through a synchronizer in the
  far domain. Both sides of a FIFO hold their ready low until both pointers are clear, and the words in flight are
  dropped.
* No port accepts a transfer while the logic behind it is in reset. ``in_ready`` stays low while either domain is in
  reset, and ``out_valid`` stays low while the port domain is in reset.
* After a port-domain reset, the core discards every ingress packet that it had not received whole, frees its pages
  and queues no descriptor for it. Each core reader drops the rest of the packet that it was sending and frees its
  pages. Packets that were received whole and not yet started stay queued and are sent whole after the release.
* After a core-domain reset, the core's packets, pages and queues are lost. Each egress port that had started a
  packet ends it with one word marked ``eop`` and ``err`` (data zero), and sends nothing more until new packets
  arrive. Only a word already in the port's output register may go out before the closing word. Each writer drops ingress words until the next ``sop``, so the tail of a packet cut by the reset is dropped.

.. reset rules end

The smoke testbench resets each domain alone in mid-traffic, with packets in flight in both directions, and makes an
access in the first cycle after each reset ends. It checks every egress word against the reference model.

The workload run (``+test=workload``) gives the tool and signoff's power check their activity. It runs on the routed
netlist with each clock at its period in ``constraint.sdc``: ``flow/activity.py`` reads the three periods from the SDC
and passes them to the testbench in place of the testbench's own, so that the activity matches the clocks that are
timed.

Flow settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - settings
   * - synthesis
     - Yosys with the slang front end, ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, no adder map,
       ``SYNTH_ARGS = -noabc``
   * - floorplan
     - ``CORE_UTILIZATION = 65``, aspect ratio 1, 1 um margin; SRAMs placed by script in back-to-back pairs along
       the top and bottom edges, with a channel of logic (``MACRO_CHANNEL = 18``) in front of their pins
   * - grid
     - the stock grid: M1 and M2 rails on every row, M5 (0.12 um) and M6 (0.288 um) straps at a 5.4 um pitch for each
       net, M4 to M5 over the SRAMs
   * - placement
     - ``PLACE_DENSITY`` above the utilization
   * - clock tree and repair
     - repair after the tree by script (``SKIP_CTS_REPAIR_TIMING = 1``) with a hold margin (``HOLD_SLACK_MARGIN``),
       and setup repaired to 75 ps of slack (``SETUP_SLACK_MARGIN``) to cover what detailed routing costs
   * - corners
     - ``CORNERS = slow fast``, with the SRAMs' views in both Liberty lists; the block's own layer parasitics
   * - final report
     - extraction and timing for each corner by script

The values of the settings that the flow tunes are kept in the block's ``config.mk``.

A reduced configuration (``packet_buffer_reduced``: two ports, one packet-memory bank and one descriptor memory,
a few thousand cells) runs end to end in CI with the same SDC and flow settings. Its die is sized by
``CORE_UTILIZATION = 65`` as the full block's is (``config_reduced.mk``). A square core at 65% would be no taller than
the 256x32 SRAM, so the core is 1.44 times as tall as it is wide (``CORE_ASPECT_RATIO = 1.44``), and rows of logic
pass below that SRAM and leave channels of about 10 um in front of the two pin edges (``MACRO_CHANNEL = 10``). The
SRAMs' halo is 2 um (``MACRO_PLACE_HALO = 2 2``), the space that rows and the grid keep around each SRAM anyway. It is
fed over its M6 pins as the full block is.

Netlist drop
~~~~~~~~~~~~

The second release widens the scheduler in a netlist drop. The RTL is the same, with ``PB_CLASSES`` set to 8 in
``design_wide.json``, which signoff applies to the RTL and the testbench alike. Every egress port then has eight
classes, and the class field of a packet's first word is three bits wide (bits 5 to 3). The quanta keep their step of
8 words a class, from 64 words for class 0 down to 8 for class 7. Each descriptor memory still holds 64 entries for
two egress ports, so it is divided into 16 queues of four entries in place of eight queues of eight. A writer whose
class queue is full holds its ingress port until the scheduler frees an entry, as with four classes. The testbench
takes ``PB_CLASSES`` as the RTL does, and its reference model follows the class count, the quanta and the queue depth.

The widened block is placed and routed again on the first start's floorplan. The die, the core, the signal pin
places and the SRAM places are held from committed files that ``flow/hold_floorplan.py`` wrote from the first start's
database (``build/packet_buffer/start/6_final.odb``, named with its SHA-256 in each file's first line):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - file
     - flow variable
     - content
   * - ``held_areas.mk``
     - ``DIE_AREA``, ``CORE_AREA``
     - die and core
   * - ``held_pins.tcl``
     - ``FOOTPRINT_TCL``
     - every signal pin, by layer, place and size
   * - ``held_macros.tcl``
     - ``MACRO_PLACEMENT_TCL``
     - the 12 SRAMs, by place and orientation

The supply pins are not held, because the grid that makes them is built again. ``config_wide.mk`` reads
``config.mk`` for everything else, so the SDC, the clock periods and every other flow setting are the first start's.
Placement, clock tree, repair and routing run again, which gives new signal routing. The widened start is built by
``make -C flow start-wide`` and judged with ``signoff/packet_buffer_wide.toml``, whose figures are recorded under
their own name (``packet_buffer_wide-start``).

The first release's change list is then replayed onto the widened start with ``jessamine augment --replay``, which
judges every row on the new database before the tool completes the job in the same run. ``jessamine apply`` replays
a list and does nothing more.

Header parser
-------------

The header parser is the second release's block: about 25,000 cells with no memories. Its parser clock passes
through a mux with a bypass clock, and the two modes are set by case analysis on the mux select as in the packet
buffer. It has one clock domain, so a reset affects the whole block. No port accepts a transfer while the block is in
reset. Its ports, parameters and flow settings are added here when its RTL is written.
