Design specification
====================

Yungas-DFT is the IEEE 1500 wrapper and lane test-repair controller of an
HBM3 base die, built on ASAP7 for 1.125 GHz. It sits between the PHY and the
TSV field and carries 16 channels of lanes in both directions. In mission mode
the lanes pass straight through without registers, and a static remap moves
the traffic of a failed TSV onto the spare of its group.

After the dies are stacked you can run an at-speed lane test. Each channel
then launches one pattern word a cycle on its lanes, receives it back through
the DRAM dies or the host PHY, and checks it lane by lane. Failing lanes are
flagged, counted, logged and binned into a fail bitmap for each channel. The
spare allocator turns the flags into a remap for each channel, which is burned
into a fuse array that holds the repair data of the whole stack. All
configuration and status pass through the 1500 wrapper, which also runs memory
BIST on the 18 SRAMs.

The wrapper and the lane test follow the die wrappers and the inter-die
interconnect test of *Test and Debug Strategy for TSMC CoWoS Stacking Process
based Heterogeneous 3D IC: A Silicon Case Study* (ITC 2013, section 4, DFT and
Debug Architecture). What you see at the ports and in the registers is
specified in ``doc/interface.rst``. This document describes the structure
behind it and derives the sizes and budgets of the implementation.

Levels and units
----------------

The block is built in two levels. The partition ``lane_quad`` owns four
channels and is placed four times. The top ``base_dft`` holds the spine
between the partitions, with the wrapper port, the command engine, the spare
allocator, the fail log, the fuse array and the two shared SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - lane_quad, per channel
     - lane boundary cells
     - One 1500 boundary cell on each TSV and PHY lane position, with the
       mission, test and EXTEST paths and the repair shift
   * -
     - pattern generator
     - Walking one, walking zero and PRBS31, one word a cycle
   * -
     - twin generator
     - The same generator, started after the loop latency, giving the
       expected word
   * -
     - comparators
     - Compare, mask, sticky fail flag and saturating fail counter on each lane
   * -
     - bin accumulator and bitmap
     - Accumulates one bin of steps and merges it into an entry of a 256x128
       SRAM by read-modify-write
   * -
     - record queue
     - Turns first failures into fail records and holds them until a slot is
       granted
   * -
     - channel registers
     - Pattern, seed, loop latency, mask, steps, bins, compare side and remap
   * - lane_quad, shared
     - link stage
     - One registered hop of the request, response, record and run control
       buses
   * -
     - memory BIST engine
     - March C- on the four 256x128 SRAMs at speed
   * - base_dft
     - 1500 port
     - WIR, instruction decoder, WBY, configuration WDR and status WDR
   * -
     - packet decoder
     - Checks the CRC-8 of each configuration packet and hands it to the core
       clock domain
   * -
     - command engine
     - Register reads and writes on the link, run start and stop, BIST,
       allocation, fuse program and load
   * -
     - spare allocator
     - Maps failing lanes to spares, stages the remap image in the 256x64 SRAM
       and drives the fuse program port
   * -
     - fail log
     - Writes the fail records of all partitions into the 2048x39 SRAM and
       reads them back
   * -
     - memory BIST controller
     - Tests the spine's two SRAMs and starts and collects the partitions'
       engines
   * -
     - clock and reset
     - Test clock multiplexer and reset synchronizers for both clocks

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Placed in
   * - fail bitmap
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - lane_quad, one for each channel
   * - remap image
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - base_dft
   * - fail log
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - base_dft
   * - repair fuses
     - ``rfuse_64x16``
     - from its LEF in ``views/``
     - 1
     - base_dft

SRAMs, clock gates, the clock multiplexer and the synchronizers are
instantiated through wrapper modules in ``rtl/common``. The SRAM wrappers
carry the BIST multiplexer. The fuse array is a black box, and the project
writes its LEF, its Liberty at three corners and its simulation model.

Simulation uses the project's own models of the three fakeram macros, because
the kit's models OR each write into the old word. The fakeram views are
abstract and characterized at the typical corner only. Any figure that rests
on them (SRAM timing, macro power, the IR drop around the macros) is an
estimate and is marked as one in ``runs/`` and in the README.

Sizing parameter
----------------

The fail counter width ``FAIL_COUNT_WIDTH`` moves the size of the design more
than anything else. It may be 2 to 6 and is planned at 4. It exists only in
lane_quad and is therefore set after the first synthesis to bring one lane_quad
nearest 25,000 instances as placed, counting the buffers that placement and
repair add. base_dft is sized by its content and compared against 12,000
instances plus its two SRAMs. Neither level adds logic to reach a size.

The first synthesis of lane_quad (SS corner, registers kept under their
names) gave the counts below. ``FAIL_COUNT_WIDTH`` is set to 2, the value
nearest the plan. Even there the partition is well above 25,000 instances.
About half of its cells are its 8,600 registers and the inverter that each
needs, because every scan flop of the kit has only an inverted output. The
difference is recorded as it stands, and no function was cut to close it.

.. list-table::
   :header-rows: 1

   * - ``FAIL_COUNT_WIDTH``
     - Cells after synthesis
     - Registers
   * - 2 (chosen)
     - 39,542
     - 8,579
   * - 4 (planned)
     - 44,624
     - 9,347
   * - 6
     - 48,160
     - 10,115

Lanes and repair
----------------

Each lane is a pair of one-way signals on each side, so that no net has two
drivers. The lanes of a channel are grouped, and each group has one spare.
The lane numbering, the remap encoding and the mission equations are given in
``doc/interface.rst`` (Lanes).

Repair acts on the TSV side by shifting. With one lane of a group repaired,
that lane and the lanes after it in the group move one TSV toward the spare.
Each TSV output and each PHY output therefore chooses between only two
neighbouring lanes, and each mission lane, repaired or not, crosses the same
fixed chain of cells (see Timing budgets). The test word and the EXTEST word
enter the lane gate as one precomputed term, so the lane has the same depth in
all modes. The partition's lane pins carry the complemented lane values (see
Timing budgets), so that term carries the inverted data. A group can hold one
repair.

The remap of all 16 channels is stored together in one fuse array, the
globally stored repair data of *Efficient Test and Yield-Enhancement
Techniques for Multi-Core/Die System Chips* (chapter 3, Self-Test and Repair
for TSVs in 3D ICs). The remap is static in mission mode. It is loaded from
the fuses after every core reset, before any packet is taken, and the lanes
pass through unrepaired until ``remap_loaded`` is set. After each load, each
channel sends its remap to the DRAM dies on its repair pins, so that the far
end of each TSV applies the same shift. The switching inside the DRAM dies is
outside this block, and the testbench's DRAM model applies what it receives.

Two static selects steer the lane multiplexers. The boundary drive is decoded
from the WIR (``WS_EXTEST`` and ``WS_CLAMP``) on ``wrck``. The lane mode is a
channel register bit on ``core_clk`` that puts the generator on the lanes.
Both selects are held by case analysis in each mode's SDC. In a test run the
generator word is launched on ``tsv_tx`` and ``phy_tx`` together, and the
compare side register chooses whether ``tsv_rx`` or ``phy_rx`` is checked.

Compare and bitmap pipeline
---------------------------

The received word is registered in the capture register, which is cycle 0.
The steps that follow a bin's last capture are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Capture register loads the received word
   * - 1
     - Compare, mask, sticky OR and saturating increment, which close on
       themselves in one cycle
   * - 2
     - Bin accumulator ORs the fail vector, keeps the first failing step and
       counts failing steps
   * - 3
     - Read of the closing bin's entry
   * - 4 and 5
     - Merge of the bin with the read data, forwarded data or zero
   * - 6, or 7 at bin size 3
     - Write of the merged entry

The SRAM is single-ported. With bins of two steps it reads and writes in
alternate cycles. The read-to-write distance must therefore be odd, and 3
cycles is the shortest that leaves time for the read and the merge. At a bin
size of 3, a distance of 3 would put each write on the cycle of the next read,
and the distance is 4 cycles there. No other bin size meets a read with the
distance it uses. The write lands at cycle 7 at the latest, which keeps
capture to write within the bound that ``doc/interface.rst`` gives.

With small bin counts an entry is read again before its previous write has
landed. The merge then takes the newest pending write data for that entry in
place of the SRAM output. The forwarding covers the pending writes of the
longer distance as well.

On the first pass of a run through the entries, the merge takes zero in place
of the read data. Power-up contents, BIST patterns and earlier runs therefore
never enter the bitmap.

At the end or stop of a run the open bin is closed with the steps it has and
merged like any other. This partial bin can close one cycle after a full bin
and find the port taken by a write. Its read then waits one cycle, and its
write follows 3 cycles after the read at any bin size, because no read comes
after it. Capture to write stays within the bound in this case too.

The channel counts the entries written in the run, and a bitmap read at or
above that count returns 0 without reading the SRAM. A bitmap read is refused
while the channel is busy or BIST runs. Register reads then never meet the
pipeline at the SRAM port.

A lane's first failure in a run raises a fail record for its channel, step and
lane group, with a mask of the group's newly failing lanes. A whole channel
failing at once then gives one record per group. Each channel queues a few
records and keeps a pending bit on each lane whose record could not be queued
yet, and a record queued late is marked as delayed. Sticky flags, counters and
the bitmap stay exact whatever happens to records. The record layout, the
queue depth and the fail log's overflow rule are in ``doc/interface.rst``
(Fail records, Fail log).

Wrapper access and commands
---------------------------

The tester shifts a configuration packet into the configuration WDR and
updates it. The packet decoder checks its CRC-8 on ``wrck`` and hands it to
the core domain as a held packet with a request and an acknowledge. Status
returns the same way. The command engine on ``core_clk`` executes one packet
at a time and sends register accesses down the link.

``core_ready`` means that the command engine is free, which is different from
the lane test being idle. During a run, ``run_stop`` and register accesses
are accepted, and bitmap and fail-log reads answer at once with the error
status. The packet rules and the refusals are listed in ``doc/interface.rst``
(Configuration packets, Command outcome).

Link between the partitions and the spine
-----------------------------------------

The spine lies in the middle of the top with two partitions on each side.
Each lane_quad links west to the spine in its own frame. The inner partitions
abut the spine across a channel and the outer ones are reached through them,
so each side is a daisy chain of registered hops. Each partition learns its
place from two tie-off pins (``quad_id``).

The spine keeps one request outstanding. Records travel in slots that the
spine grants to its two chains in turn, so that at most one record a cycle
reaches the fail log, and a partition fills only a granted empty slot. Run
start and stop carry a delay that shrinks at each hop, and all 16 channels
start and stop in the same cycle. The busy flag takes the same hops as the
records. When the spine sees busy fall, it has received all records of the
run. The signals and their rules are in ``doc/interface.rst`` (Link between
the spine and the partitions).

The boundary register and the scan chains follow the same chains. The boundary
register runs out through the inner and then the outer partition of each side
and returns through a feed-through to the spine. The static test controls and
the 1500 controls are buffered through each partition to the next.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - All core logic and the SRAMs
   * - ``wrck``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 1500 wrapper and boundary register, and all registers in scan

A clock multiplexer in the spine, selected by ``test_mode``, feeds the core
tree from ``wrck`` during scan.

Each clock has an active-low reset, ``core_rst_n`` and ``wrstn``. Both are
synchronized in each partition and in the spine. A reset asserts at once and
releases after two edges of its clock, and ``test_mode`` bypasses the
synchronizer so that scan controls the reset from the pin. Registers behind
the synchronizers use synchronous resets, because ASAP7's scan flops have
none.

A reset of one domain alone has these outcomes, listed in full in
``doc/interface.rst`` (Resets):

* Either reset forces both lane selects off at once, without a clock, so the
  lanes pass through as the 1500 rule on WRSTN requires. Nothing samples that
  edge, and its bound is two core periods (1.78 ns) from the die's reset pin
  to the die's lane pins. A partition takes one period of it from its own
  reset pin, and the top's reset distribution and the partitions' boundary
  drive chain the rest.
* A core reset stops runs, BIST, allocation and fuse operations, and the lanes
  stay unrepaired until the remap is reloaded. The wrapper keeps its WIR, its
  boundary register and its sticky flags.
* A wrapper reset returns the WIR to ``WS_BYPASS``, stops all running
  channels and clears lane mode, so the generators do not come back when the
  reset ends.
* Neither reset replays a transfer. A packet that a core reset cuts short is
  abandoned without a response. A packet that the core has taken when the
  wrapper reset comes completes, and its response is not reported.

The handshake flags and their synchronizers are cleared asynchronously by
either reset. A clock that is stopped during the reset then cannot leave a
request standing that would replay the last packet when it starts again. While
the core is in reset or loading the remap, ``core_ready`` is low and packets
are refused. No port therefore accepts a transfer while the logic behind it is
in reset.

The fuse program and load strobes are gated off by ``test_mode``, ``scan_en``
and a power-up reset, and the program strobe also needs the arm register. The
load strobe can't need it, because the load runs after every core reset, when
the arm register is clear. Scan shift and capture cannot pulse the fuse array.

The power-up reset is synchronized on ``core_clk`` from both reset pins
together. It asserts without a clock only while both resets are asserted, as
at power-up, when the strobe and arm registers hold any value until the first
clock edge in reset. A reset of one domain alone leaves it high, and the
strobe registers then clear at a clock edge, so the array sees a launched
strobe whole or not at all. The strobes change only at ``core_clk`` edges, and
their paths into the array are timed against its setup and hold. A reset of
both domains that asserts during a program strobe can still cut it, because
no gate can tell it from power-up.

Modes
-----

Each mode has a separate SDC, which holds the static controls by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Boundary drive
     - Lane mode
     - Clocks timed
   * - mission
     - 0
     - 0
     - off
     - off
     - ``core_clk``, ``wrck``
   * - lanetest
     - 0
     - 0
     - off
     - on
     - ``core_clk``, ``wrck``
   * - wrapper
     - 0
     - 0
     - on (EXTEST)
     - not held, the boundary drive wins
     - ``core_clk``, ``wrck``
   * - shift
     - 1
     - free
     - not held
     - not held
     - ``wrck`` on all registers

The shift mode leaves ``scan_en`` free. Scan capture (``scan_en`` 0) and
scan shift (``scan_en`` 1) are then both timed, with ``wrck`` on all
registers through the clock multiplexer. Both trees carry the same clock in
this mode. No asynchronous clock groups are set between them, and the paths
that cross between the trees are timed for setup and hold.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 5% derates and 25 ps of setup
uncertainty. Hold is checked at FF with 8 ps of uncertainty in all modes.

The mission pass-through has 889 - 400 - 355 - 25 = 109 ps from port to
port, where the PHY side and the TSV side take 400 ps and 355 ps outside the
block. At the top each lane port needs a buffer or inverter, and so does
each partition pin. The locked port driver, the two top port cells and the
partition's own cells share the 109 ps, and the total of inversions is even.

The top's port cells are INVx4 inverters (SLVT), one at every lane port in
both directions, which the RTL instantiates in ``lane_port_cells`` beside each
partition. Buffers were tried there first, and a pair of BUFx6f took 43.7 ps
at SS where this budget allows about 12 ps for each INVx4
(``runs/base_dft_signoff.rst``). Because the port cells invert, every lane
pin of a partition carries the complement of its lane, while the top's ports
carry the true values, so nothing outside the die changes. The partition's
pass-through does not invert from pin to pin and works at either polarity.
Only the boundary capture and the test drive depend on it: the capture tap at
the input cell does not invert, so the captures see the true value, and the
test and EXTEST data are inverted before they enter the lane gate.

The partition's budgets are derived from the top's port budgets and from the
top's own port cells as its sign-off times them at SS, derated. The locked
BUFx4f driver takes up to 3.8 ps into a port, and the INVx4 behind it up to
11.6 ps with its wire to the partition pin. The partition's constraints name
that INVx4 as the driving cell of each lane pin, and its timer gives the cell
about 5.1 ps from an ideal edge, so an input budget holds the other 10.3 ps.
On the way out, the top's INVx4 and its port take up to 15.6 ps. Each budget
is rounded up, which keeps under a picosecond in hand, and leaves
889 - 25 - 366 - 416 = 82 ps for the path from ``tsv_rx`` to ``phy_tx`` and
the same from ``phy_rx`` to ``tsv_tx``, including the top's input cell. The
partition's share and the top's own cells then add up to the 109 ps, so a
lane with slack at the partition's share has about the same slack port to
port at the top. The figures are those of the top built with INVx4 port cells
on the partition of ``lane_quad-route-6``. A first split had assumed 17 ps
for the driver and 13 ps for the output cell, which gave the partition 79 ps
and left the top 4 ps that it did not use.

The repair pins have a BUFx6f port cell each, which took about 22 ps at SS
with its port, so their budget is 355 + 23 ps.

.. list-table::
   :header-rows: 1

   * - Partition pin
     - Budget (ps)
     - Derivation
   * - ``tsv_rx`` in
     - 366
     - 355 + 3.8 + 11.6 - 5.1, rounded up
   * - ``phy_rx`` in
     - 411
     - 400 + 10.3, rounded up
   * - ``tsv_tx`` out
     - 371
     - 355 + 15.6, rounded up
   * - ``phy_tx`` out
     - 416
     - 400 + 15.6, rounded up
   * - ``tsv_rep_*`` out
     - 378
     - 355 + 23 for the BUFx6f port cell

In mission and test runs every lane budget counts from ``core_clk``. In
wrapper access the boundary cells drive and capture the lanes on ``wrck``, as
the neighbouring dies' boundary cells do, so the lane budgets count from
``wrck`` there. The repair pins have no boundary cell. Their senders run on
``core_clk`` in every mode but scan, and the DRAM dies sample them on the
stack's core clock, so they keep the TSV budget on ``core_clk`` in wrapper
access as well. In scan shift every pin, the repair pins included, is timed
at 4 ns of ``wrck``.

A lane value that the registers of the other clock take (the boundary cells'
sample in mission and test runs, the compare capture in wrapper access) must
settle within one core period. Because the clocks are asynchronous, that
period counts from each clock's own mean arrival, and the offset between the
two trees' mean arrivals is added to the bound.

Each lane crosses the partition's height through four inverting stages, all
of them cells that the RTL instantiates in small wrapper modules and the flow
places by its pins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell (SLVT)
     - Where
   * - partition input cell, which drives the crossing
     - INVx8
     - at the input pin
   * - lane term, own lane with its keep select, neighbour lane with its shift select
     - NOR2x2, one each
     - 36 um inside the output edge
   * - join of the two lane terms and the test term
     - NOR3x2
     - beside the NOR2 cells
   * - partition output cell
     - INVx6
     - beside the NOR3

The function is the AND-OR of the plan's lane gate for every input, and the
depth is the same in every mode because the test and EXTEST words enter as
one precomputed term. A one-stage AOI221 was judged about 6 ps slower than
this chain at placement, because its series stack is slow with the crossing
wire's slew. The neighbour's term goes to pin A of the NOR3, the faster
input, because it arrives about 5 ps after the own term
(``runs/lane_quad_eco.rst``).

The input cell also drives a small tap at its root, which feeds the compare
and boundary captures, so the crossing carries only the two lane terms and
one small input. The tap is two hold buffers in series (HB1xp67 then
HB3xp67, RVT). It does not invert, because the pin carries the complemented
lane, and it delays the capture branch alone to meet shift-mode hold at FF
at the outer partitions' boundary captures. Synthesis and repair may not use
these cells (``*xp*`` in the dont-use list), so only the RTL places them,
and placement keeps both through repair, which would otherwise take the
HB3xp67 out as a buffer that setup does not need.

.. list-table::
   :header-rows: 1

   * - Capture tap
     - Input capacitance (fF)
     - Delay at FF (ps)
     - Delay at SS (ps)
   * - INVx1, before
     - 0.68
     - 7 to 22
     - 14 to 47
   * - HB1xp67 and HB3xp67
     - 0.34
     - 44 to 66
     - 108 to 151

The delays are the kit's Liberty tables into 1 to 5 fF with an input slew
of 10 to 30 ps, the fast edge at FF and the slow edge at SS. The tap adds at
least 37 ps at FF over the inverter at every point of that range. The
captures have about 490 ps of setup slack, which covers the up to 104 ps it
adds at SS. The measured figures are in ``runs/``.

One lane of each kind (plain, shifted, spare) was timed at the first
placement, before the floorplan was fixed
(``runs/lane_quad_first_placement.rst``).

Other paths carry more margin:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - lane port to register, and register to lane port
     - about 440 ps
     - 889 - 400 - 25 = 464 ps, less the port cells and the flop's setup or
       clock-to-output
   * - compare loop
     - about 700 ps of logic
     - one period less uncertainty, flop delays and derate
   * - SRAM read to register
     - about 600 ps
     - 889 - 25 - 1.1 x 218 = 624 ps less setup, with a 10% derate on the
       218 ps clock-to-output because the view is typical-only
   * - link hop
     - one period
     - registered at both ends across a 10 um channel
   * - wrapper port
     - 4 ns in and out of ``wrck``
     -

Floorplan
---------

A lane_quad is a 2.5:1 rectangle, wide along x, at 56% utilization.
Utilization is the standard-cell area, taps and buffers included, over the
core area less the macro footprints. The floorplan script sizes the core from
the synthesized netlist, with every flop counted as the scan flop it becomes.
With the netlist of ``FAIL_COUNT_WIDTH`` 2:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells of the netlist
     - 7,068 um2
   * - with 6% for repair and clock buffers and 1% for taps
     - 7,567 um2
   * - area for cells at 56%
     - 13,512 um2
   * - SRAMs, 4 x 16.72 x 84.0 um
     - 5,618 um2
   * - core
     - 19,130 um2
   * - 2.5:1 rectangle of whole rows and sites
     - 218.7 x 87.5 um, 324 rows
   * - die, with two rows of margin on each side
     - 219.8 x 88.6 um

The four SRAMs stand upright, 84.0 um tall in a core of 87.5 um. Each
``fakeram_256x128`` has its 267 signal pins on one long edge, on M4 and under
an obstruction of M1 to M4 over the whole macro, so a pin can only be entered
along its own M4 track from beyond that edge. A turned SRAM leaves no pin
reachable, and the placement checks hold every pin of the partition to an
access point. Each SRAM is R0 (pins on the west edge) or MY (pins on the east
edge) so that its pin edge faces its own channel's lanes, and the four stand
in two back-to-back pairs:

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Content
     - x (um)
   * - 1
     - channel 0 lanes
     - 0.54 to 34.17
   * - 2
     - channel 0 SRAM, R0
     - 38.17 to 54.89
   * - 3
     - channel 1 SRAM, MY
     - 56.40 to 73.12
   * - 4
     - channel 1 and channel 2 lanes, split at 110.75
     - 77.12 to 144.38
   * - 5
     - channel 2 SRAM, R0
     - 148.38 to 165.10
   * - 6
     - channel 3 SRAM, MY
     - 166.60 to 183.32
   * - 7
     - channel 3 lanes
     - 187.32 to 219.24

A halo of 2 um keeps cells off each SRAM, and the lane pins keep 4 um from
each pin edge, where the SRAM's nets leave it. The M5 straps of the power grid
are 0.120 um wide and come as a VDD and a VSS strap in every 5.376 um, and
every SRAM pin edge lies midway between two of them, 1.344 um from each, so
that no strap or grid via stands beside the pins. The strap outside the pin
edge then lies over the halo, where no rails run, so one more strap of that
net stands 0.3 um inside the rows beside each pin edge. The gap of 1.504 um
inside each pair puts the pair's other pin edge on the same step. Over the
SRAMs the M5 straps reach the macros' M4 supply stripes by single vias. The
M6 straps, 0.288 um wide with VDD and VSS 0.096 um apart in every 5.4 um, are
the partition's supply pins and cross every column.

The SRAMs stand at y = 2.304 um, a multiple of the 0.048 um M4 pitch, which
puts their pin centres 9 nm off the M4 tracks. The router reaches every pin
there, and the sign-off routing and LVS checks of the partition pass.

TSV pins lie on the north edge and PHY pins on the south edge, on M5, with
channel 0 at the west. Each lane's two pins are at the same x, which makes the
crossing as long as the partition is high, and no lane pin lies over an SRAM
column, because each lane's input cell stands at its pin. In its own span each
channel's lane pins share the M5 tracks that keep their spacing to the
straps: 194 on the north edge (96 in, 96 out and the two repair pins) and 192
on the south edge, on 598 to 628 free tracks, one pin in three tracks. The lane gates stand 36 um inside their output edge. Signals
between the channels cross an SRAM pair on M6, 35 um with no room for a
buffer, so the three reset synchronizers, whose outputs reach the selects of
every lane, are fixed in the middle of the core.

Link, wrapper serial, scan and static test pins use the west and east edges,
on M4, at matching heights over the whole height, so that abutted copies line
up. The partition is 219.78 um wide, 0.036 um over a whole number of M5
pitches, so a mirrored copy keeps its M5 pins on the top's tracks only at an
x origin of 0.012 or 0.036 um modulo 0.048 um. The top places u_quad0 at
2.724 um and u_quad1 at 232.212 um.
Clock and reset pins are near the south-west corner.

The base_dft die is 1,092.2 x 105.8 um, with channels of 9.71 um between the
blocks. It is built up from the partition's outline: four partitions of
219.78 um, four channels, the spine and a channel of 2.16 um at each end make
the width, and a partition's 88.56 um with a strip of 8.64 um at the north and
south edges makes the height. The plan's first estimate was about 970 x 90 um
(87,300 um2), made from a partition of 186 x 74 um before synthesis. The die
is 115,600 um2, so the block takes 28,300 um2 more than that estimate, and
because the DRAM stack fixes the die size, that area comes out of the PHY.

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Content
     - Orientation
   * - 1
     - ``u_quad0``, channels 0 to 3
     - MY (mirrored)
   * - 2
     - ``u_quad1``, channels 4 to 7
     - MY (mirrored)
   * - 3
     - spine: 1500 port, logic, 2048x39 turned 90 degrees, 256x64, fuse
       array
     - R0
   * - 4
     - ``u_quad2``, channels 8 to 11
     - R0
   * - 5
     - ``u_quad3``, channels 12 to 15
     - R0

Four partitions and four channels take 918 um. The spine is 168.8 um wide,
enough for the 166.6 um of the turned fail-log SRAM with its halos, and 188.2
um with its two channels. The mirrored
partitions face the spine with their west edges. The partitions' north and
south edges lie within a strip of 8.64 um at each die edge, which holds the
top's lane port cells. The south strip also carries the clocks and resets to
the outer partitions. Top-level wrapper and test ports sit on the spine's
south edge, and scan outputs at the die's west and east ends. base_dft routes
signals up to M7.

The fail-log SRAM cannot stand in a die 105.8 um high, so it lies turned 90
degrees (R90) along the spine's north edge with its pins facing south. The
fuse array (R0, pins west) and the remap SRAM (MY, pins east) stand upright
back to back on the spine's south edge below it, and their pins are entered
along their own M4 tracks, as in the partition. The top's M5 straps alternate
between VDD and VSS every 2.7 um. Each upright pin edge lies midway between
two of them, and the 1.64 um between the two backs puts the second pin edge
on the same step while leaving no row between the macros. The upright macros
stand at y = 0.576 um, a multiple of the M4 pitch, which puts every pin on a
track. Over them the M5 straps reach their M4 supply stripes by single vias.
The fail log's M4 stripes run north-south under the M6 straps, which reach
them by stacked vias.

No via of the kit fits on a pin of the turned fail log, because its M4 pad
leaves the 24 nm pin and meets the obstruction of the whole macro. The router
therefore works on the kit's own LEF, and each of the 92 pins is reached
through a via of the design's own, written as the net's routed wire: its M4
covers the pin and runs 71 nm straight out of the edge, and its cut stands
outside the macro. Sign-off's routing, LVS and parasitics checks pass this
access. The stub's M4 is 24 nm wide the wrong way, which breaks the flow
deck's 44 nm rule M4.W.5, and no M4 shape on a turned 24 nm pin meets that
deck, the kit LEF's width table, RECTONLY and the obstruction together
(``runs/base_dft_fail_log_access.rst``). The fail log's DRC therefore stays
open. A memory whose pins can be entered when turned, or a die at least
170 um high, would close it.

Clock tree and skew
-------------------

Skew is at most 80 ps inside a partition and 100 ps through the hierarchy.
The top's tree is balanced to the partitions' registers, not to their clock
pins, using the clock latency in each partition's timing view. The tree
builder balances a partition's pins against the least latency of its view, and
so left the partitions' registers about 30 ps after the spine's at SS, so the
top then hangs each partition's clock pins one buffer nearer the root. On
release 1.0's layout (``runs/release.rst``) the layout tool read, at SS, the
partitions' core_clk registers at 443 to 491 ps against the spine's 470 to 523 ps, and their wrck
registers at 504 to 527 ps against the spine's 549 to 552 ps. The partitions'
wrck registers thus sampled about 35 ps before the spine's mean arrival, which
cost the lane inputs' held-word bound at the top about 54 ps against the
partition's own reading. The partition's lane ECO therefore gives a lane
input whose capture has under 60 ps of slack alone a faster flavour on the
cells of its capture branch after the delay cell. The top's own
registers land within 100 ps of the partition registers that they talk to.
Skew through the hierarchy is judged flat by the project's skew script at SS
and FF.

Power and IR drop
-----------------

The power virus is the testbench run ``workload``, a lane test on all 16
channels at 1.125 GHz with PRBS31 launched on both sides of all 1,536 lanes,
bins of two steps and four failing lanes. Sign-off's power check measures it
from ``virus_start_ns`` to ``virus_end_ns``, two figures that the testbench
prints. The window opens once every channel has launched its first pattern
words in sequence and closes 2,000 cycles later, so it holds only steady
state.

In that window sign-off's activity output of ``lane_quad`` reads:

.. list-table::
   :header-rows: 1

   * - Pins
     - Toggles a cycle
   * - lane outputs ``tsv_tx`` and ``phy_tx``, lane inputs
     - 0.50, the rate of PRBS31
   * - compare capture registers
     - 0.50
   * - fail flags and counters
     - 0, since they are set or saturated before the window
   * - SRAM clock
     - 2 (every cycle)
   * - SRAM write enable, address
     - 1.0 and 0.25, a read and a write of each bin
   * - register clock pins, mean
     - 1.65 (82% of the registers clocked)

No mission or test state draws more. Mission mode passes the lanes through
with the pattern generators, comparators and bitmaps stopped and their clock
gates closed. A lane cannot toggle faster than every cycle, and PRBS31 already
switches each lane with even odds in every cycle on both sides at once. Memory
BIST and wrapper access reach at most 18 SRAMs and the boundary register, with
the lanes static or on ``wrck``. ``runs/power_virus.rst`` shows how you
measure their windows on the same netlist.

A lane_quad was estimated at about 26 mW before synthesis. Sign-off's power
analysis of the routed partition at the workload gives 39.9 mW in all
(``lane_quad-signoff-10``), of which 12.7 mW are its four SRAMs as their
Liberty gives them and 27.2 mW its cells (1.4 W/mm2 of its die). Every percentage of drop below is of the 0.7 V supply of
the typical corner, at which sign-off analyses power.

Static IR drop must stay within 3% per rail at 1.25 times that power, flat.
Because the drops of the levels add, the 3% is shared out between them. Static
drop scales with current, so each level's limit at the workload's power is its
share divided by 1.25. The top takes the larger share because a die two bumps
tall gives each rail only one bump per 5,080 um2 (48 x 105.8 um).

.. list-table::
   :header-rows: 1

   * - Level
     - Path of the drop
     - Share at 1.25 x power
     - Limit at the workload
   * - lane_quad
     - partition pins to cells
     - 0.75%
     - 0.6%
   * - base_dft
     - bumps to partition pins and top cells
     - 2.25%
     - 1.8%
   * - flat, the project's IR script
     - bumps to cells
     - 3.0%
     - 2.4%

For IR, each 256x128 SRAM draws 2.4 mW, the 256x64 1.2 mW and the 2048x39
2.0 mW. Their Liberty is no small addition to these figures: at the workload it
gives each SRAM 3.15 to 3.2 mW, nearly all of it the clock pin's 2.7 pJ a
cycle. Sign-off's ``power.macro_mw`` only adds to that, so it would count a
256x128 at 5.6 mW, and it takes no figure below the Liberty's. Sign-off
therefore counts each SRAM at its Liberty power alone, which is above its
figure. The project's flat IR script checks, SRAM by SRAM, that no SRAM was
counted below its figure, so that its result bounds the drop with every SRAM
at its figure.

A lane_quad routes M1 to M6 and brings its grid out to M6 pins. base_dft drops
M7 straps onto those pins and carries an M8 and M9 mesh from bumps on a 48 um
checkerboard of VDD and VSS. Over the channels and the spine the M7 straps come
as a VDD and a VSS strap in every 5.4 um. Over a partition, where the top
routes no signal, they come in every 1.8 um, with a via array at each crossing
with the partition's M6 pins and with M8. The M8 and M9 straps are as wide and dense as
their rules allow, and the sources of the IR analysis are the points on the M9
straps under each bump. The top grid is analysed early, at its floorplan with
the partitions' power from their own sign-off run (or the estimate before
there is one), to check the share before routing. The plan expected hot
spots at the comparators, where 384 comparators and counters per partition
switch in each cycle. The partition's worst drop sits at clock buffers instead
(``clkbuf_0__009223_`` in ``lane_quad-signoff-10``), and the top's at the
middle of a partition's M6 pins between the two bump rows. There the drop
fell from 2.28% to 1.17% on VSS once each SRAM counted at its view's power
alone and M7 straps stood every 1.8 um over the partitions
(``runs/base_dft_ir.rst``, with each level's worst drop before and after).

Test
----

Scan uses ASAP7's SDFH flops, swapped in after the floorplan and stitched by
location after global placement. Each partition has eight chains and the
spine has a few of its own. Each top chain runs through an inner and an outer
partition. Where a chain passes between the ``wrck`` tree and the core tree,
a lockup latch is inserted. The scan shift simulation runs a pattern through
each chain, with the fuse model flagging any strobe.

Memory BIST reaches all 18 SRAMs through the wrapper. Each SRAM is tested with
March C- at speed, with a solid and a checkerboard background, as described in
``doc/interface.rst`` (Memory test). The BIST access through the 1500 wrapper
and the parallel test of an array of memories follow
*Efficient Test and Yield-Enhancement Techniques for Multi-Core/Die System
Chips* (chapter 2, Built-In Self-Test Techniques for Small RAMs in SOCs).

A four-state simulation with both clocks stopped during reset shows the lanes
passing through and no control output unknown.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Locked limits
   * - lane_quad
     - ``signoff/lane_quad.toml``
     - ``signoff/lane_quad.limits.toml``
   * - base_dft
     - ``signoff/base_dft.toml``
     - ``signoff/base_dft.limits.toml``

The locked files hold the clocks by mode, the top's port budgets, the cell
ceilings, the IR limits, the routing layers and the throughput goal. The
testbench reports the lane-bits checked per cycle for the stack and for the
slowest partition, measured in steady state at the ports. The project's own
scripts measure utilization, skew, the SLVT share (at most 28% of all the
block's cells counted flat, with each level's share reported), flat timing,
flat IR drop, the scan shift through each chain and the four-state check
after reset. The sign-off status stands in the README and in
``signoff/pending``.
