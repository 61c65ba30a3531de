==========================
Stirling-VSE specification
==========================

Stirling-VSE is the PCIe virtual switch emulator of the USB4 dock controller. It shows the host one virtual switch
hierarchy of ``BRIDGES`` PCI-to-PCI bridges (the dock's ports and those of chained USB4 devices) over 16 tunnel
paths, and carries TLP traffic between the host-side PCIe adapter on its west edge and the router's downstream
adapters on its east edge. It is one flat ASAP7 block, top module ``stirling_vse``, clocked at 1.2 GHz (833.3 ps) by
the ring PLL macro ``ring_pll`` and timed at SS (0.63 V, 100 C), with hold also checked at FF.

``BRIDGES`` was 32 as planned and may be any even value from 12 to 40. The block holds one configuration bank for
every two bridges, so it has ``BRIDGES/2 + 12`` SRAMs. After the first synthesis ``BRIDGES`` is set to 28, which
comes nearest the planned 80,000 cells (26 SRAMs; the run record of the bridge count gives both counts).

What the ports, registers and TLPs show is specified in the interface specification (Stirling-VSE interface). This
document gives the structure behind it, the floorplan, power grid, clocking and the budgets.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - module
     - function
     - clock
   * - ``stall_buffer`` (two)
     - input register, 128-flit FIFO with credit return and bypass, head with holds and inject slots
     - ``clk``
   * - ``down_pipe``
     - downstream header pipeline, west to east
     - ``clk``
   * - ``up_pipe``
     - upstream header pipeline, east to west
     - ``clk``
   * - ``window_array``
     - every bridge's programmed and effective windows in flops, two compare ports, resolve
     - ``clk``
   * - ``window_walk``
     - visiting order, recompute of the effective windows
     - ``clk``
   * - ``id_remap``
     - upstream remap table in SRAM, reverse table in flops, per-path secondary buses
     - ``clk``
   * - ``config_engine``
     - configuration space in SRAM, completions, window writes, routing holds, register-port accesses, MSIs
     - ``clk``
   * - ``hotplug``
     - path-loss status, path-down mask, MSI requests
     - ``clk``
   * - ``inject_queue`` (two)
     - TLPs that the block itself sends, eight entries per direction
     - ``clk``
   * - ``reg_port``
     - register port handshake, local decode, crossing to the core, watchdog
     - ``clk_reg``
   * - ``csr``
     - core-side registers, event counters, monitor flag, forwarding to the engine
     - ``clk``
   * - ``pll_control``
     - PLL divider and enable, lock synchronizer, lock-loss status
     - ``clk_reg``
   * - ``freq_monitor``
     - 1,024-reference-cycle gate and block-clock count
     - ``clk_ref``, ``clk``
   * - ``clock_reset``
     - test-clock muxes, reset synchronizers, lock-qualified core reset, test-mode reset bypass
     - all

Every SRAM, clock gate, clock mux, synchronizer and reset synchronizer is behind a wrapper (``sram_1p_256x32``,
``sram_2p_128x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``), and each module is in a file of
its own.

Pipelines
=========

Each direction is a seven-stage pipeline on 128-bit flits. The header is always in the first flit of a TLP, so the
lookup runs once per TLP and the data flits follow the header with the same delay. Neither pipeline stalls after
stage 2. Every hold and every injected TLP acts at the head of the stall buffer between TLPs and leaves empty slots
in the stream, which stage 6 fills from the inject queue.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - stage
     - downstream (west to east)
     - upstream (east to west)
   * - 1
     - input register at the west edge, buffer write
     - input register at the east edge, buffer write
   * - 2
     - stall buffer head, header decode
     - stall buffer head, header decode, remap SRAM address
   * - 3
     - broadcast register at the array
     - remap SRAM read, broadcast register at the array
   * - 4
     - compare in every bridge, registered per bridge
     - compare in every bridge, registered per bridge
   * - 5
     - resolve to one bridge and path, registered
     - resolve to the source bridge, registered
   * - 6
     - decision, bus translation, Type 1 to Type 0, inject merge
     - source check, ID rewrite, inject merge
   * - 7
     - output register at the east edge
     - output register at the west edge

A flit that meets an empty buffer and no hold goes from the input register straight into the head register, so the
uncontended latency is 7 cycles edge to edge against the bound of 9 (defined under Credits, ready and latency in the
interface specification). The two spare cycles are kept for the floorplan and are not planned as logic stages,
because the 9-cycle bound already contains the remap SRAM read and the compare-and-resolve. The routing decisions of
stage 6 are listed under Routing in the interface specification.

Injected TLPs
=============

Completions from the configuration engine, Unsupported Request (UR) completions and hot-plug MSIs are written into
the inject queue of the direction in which they leave. Each queue has eight entries of one or two flits. An entry is
stamped with the write count of that direction's stall buffer when it is written, and the head issues it once its
read count has passed the stamp, at the next TLP boundary, as marked empty slots. An injected TLP therefore never
passes a TLP that the block accepted before it, which keeps the PCIe ordering rules for posted requests and
completions. Entries whose stamps have been passed leave back to back.

The upstream queue (towards the host) takes URs from ``down_pipe`` and completions and MSIs from ``config_engine``,
and each of its entries is reserved before the TLP that needs it is issued. The downstream head issues a non-posted
or configuration request only while the queue has more free entries than reservations, and reserves one as it
issues. The reservation ends in exactly one queue write (a UR or a completion) or one release (the request was
forwarded). An MSI is reserved only while two entries are free beyond the reservations, so the last entry always
stays for the head. The upstream queue drains whatever the downstream stream does, so a downstream head that waits
for it always resumes.

The upstream head never waits for the downstream queue, because each head could then wait for the other. When the
downstream queue is full, a failing upstream non-posted request is dropped without a completion and counted.

Window array and recompute
==========================

Each bridge holds in flops its command enables, primary, secondary and subordinate bus, I/O base and limit (address
bits 31:12), memory base and limit (bits 31:20), prefetchable base and limit (bits 63:20), and its topology entry
(active, parent, device, path). Next to these it holds its effective windows, which are the programmed ones clipped
to the parent's effective windows, and its effective enables, which are its own command enables and the parent's
effective ones. Bus ranges are not clipped.

Each compare port broadcasts an address, a bus number and a space to every bridge, and every bridge compares them
against its effective windows in stage 4. In stage 5 a bridge's hit is cleared by any active child that also hits,
so the deepest claimant wins, and a priority encoder takes the lowest index among what remains (only bad programming
leaves more than one).

Bridge 0 is the upstream port and the root. Firmware writes the topology and a visiting order in which every bridge
comes after its parent, so bridges can be reused in any index order after hot-plug. The walk takes one order entry a
cycle in three stages (read the order entry, read the parent's effective windows, clip and write) with the order
entry read one cycle ahead, and a bypass where the parent is the bridge written in the cycle before. It keeps a mask
of the bridges visited. A bridge whose parent has not been visited gets empty windows and sets the sticky walk
error, and a bridge that no entry names keeps empty windows.

A configuration write holds the downstream head from the cycle after it is issued, and the upstream head one
registered cycle later. Both are released when the write is found to change no window, or when the walk has written
the last bridge. The hold budget counts the cycles at the downstream head from the cycle after the write issues
until the head may issue again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - stages 3 to 6 carry the write to the configuration engine
     - 4
   * - window-change test and flop write, first order entry read
     - 1
   * - walk, one bridge a cycle
     - ``BRIDGES``
   * - last clip and write, registered release
     - 1
   * - planned hold
     - ``BRIDGES + 6`` (38 at 32)
   * - specified bound
     - ``BRIDGES + 8`` (40 at 32)

The two cycles of margin allow one more register on the engine's path and one in the release. Register-port accesses
to the engine use the same hold, and wait for five more cycles after both heads are held so that the pipelines are
empty before the access.

ID translation
==============

Every USB4 path has a local bus space on the device side. Only the secondary bus of the leaf bridge on the path is
translated. When the host writes a leaf bridge's secondary bus, the engine copies it into that path's
``path_secondary`` register in the same hold. The device-side number of that bus is the path's local secondary bus
(a register, 1 after reset). Buses below the leaf's secondary bus pass unchanged unless firmware has written a remap
exception for them.

Upstream, the source bus in the header is looked up in the remap table (path, local bus), which holds the exceptions
that firmware writes. A valid entry gives the global bus, and an invalid one maps the local secondary bus to the
path's secondary bus and leaves every other bus unchanged. A device behind a leaf can therefore be enumerated before
firmware has written any entry.

Downstream, the reverse table gives the local bus of each remapped global bus. It has 256 entries of a valid bit and
a local bus, in flops because it is read at stage 3 for every TLP. A remap write clears the reverse entry of the old
mapping and sets the new one, under the routing hold, so that no TLP sees the two tables disagree.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - memory
     - macro
     - count
     - use
   * - configuration space
     - ``fakeram7_256x32``
     - ``BRIDGES/2`` (16)
     - bridge ``b`` in bank ``b/2``, word ``{b[0], dword[6:0]}``
   * - upstream remap
     - ``fakeram7_256x32``
     - 8
     - path ``p`` in bank ``p/2``, word = local bus, half ``p[0]``, entry = valid and global bus
   * - stall buffer
     - ``fakeregfile_128x64``
     - 4
     - two side by side per direction for 128 bits, with ``sop``, ``eop`` and path in flops

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - macro
     - size (um)
     - area (um2)
     - analysis power
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     - 1.5 mW
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 1.2 mW
   * - ``ring_pll``
     - 40 x 40
     - 1,600
     - 2.5 mW

The configuration banks have no write mask, so a byte-enabled configuration write is read, merged and written. An
SRAM keeps its contents through a reset, so after every core reset ``config_engine`` and ``id_remap`` write zero
into every word of their banks, all banks at once, in 256 cycles. During the clear a remap lookup takes the entry as
invalid and the engine serves no request, so configuration requests and register-port accesses wait while other
traffic flows. The remap table then starts with every entry invalid, as enumeration without firmware needs, and the
configuration space reads zero, in step with the window flops. The stall buffers need no clear, because their
pointers are reset.

The fakeram and fakeregfile views are typical only, so every figure that rests on them is an estimate, and their
timing is derated by 10%. The kit's fakeregfile model has the wrong ports, so the project has its own model with the
pins of the LEF and Liberty views.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - ``ring_pll`` output through the test-clock mux
     - 833.3 ps
     - func
   * - ``clk_reg``
     - north pin through its test-clock mux
     - 5 ns
     - func
   * - ``clk_ref``
     - south pin, to the PLL reference unbuffered and to the monitor through its test-clock mux
     - 10 ns
     - func
   * - ``clk_scan``
     - north pin, through the test-clock muxes of the three clocks above
     - 10 ns
     - shift
   * - ``clk_west``, ``clk_east``
     - ``clk`` forwarded to the stream neighbours
     - 833.3 ps
     - func

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift`` (both high). The three functional clocks
are asynchronous to each other. Every crossing is a two-flop synchronizer or is qualified by one.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - signal
     - from, to
     - scheme
   * - register request level ``xreq`` and its fields
     - ``clk_reg``, ``clk``
     - request synchronized, fields stable while it is high
   * - acknowledge ``xack``, busy ``xbusy`` and the read data
     - ``clk``, ``clk_reg``
     - levels synchronized, data stable while the acknowledge is high
   * - monitor gate
     - ``clk_ref``, ``clk``
     - level synchronized
   * - PLL lock
     - ``clk_ref``, ``clk_reg`` and ``clk``
     - synchronized for status and for the core reset release
   * - core ready
     - ``clk``, ``clk_reg``
     - level synchronized
   * - PLL divider
     - ``clk_reg``, ``clk``
     - static, written only while the PLL is disabled and ``clk`` is stopped

``rst_n`` resets the ``clk`` and ``clk_ref`` logic and the PLL settings in ``clk_reg``. ``rst_reg_n`` resets only
the register port, so a register-port reset leaves the PLL and the traffic running. Each reset is asserted
asynchronously and released through a ``reset_sync`` in every domain it reaches. The core reset is also held while
the PLL is disabled, and is released only after a lock that was sampled in ``clk`` after the PLL was enabled. The
lock synchronizer and the release state are non-scan flops, cleared asynchronously while ``rst_n`` or the enable is
low, so a lock left over from before cannot release the core. Every other flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. The valid, credit, ready and acknowledge outputs come from scan
flops followed by a gate on the asynchronously asserted reset, so that no port signals a transfer while the logic
behind it is in reset. What each reset does alone, and its minimum length, are given under Resets in the interface
specification.

The PLL comes out of reset disabled with a divider of 12. A loss of lock after the core has left reset is reported
and leaves traffic running, because a reset that the neighbours cannot see would lose flits and credits.

In ``test_mode`` the PLL enable is forced low, and each domain's reset is taken from its pin through a mux after its
``reset_sync``, so that scan capture is not held by the lock qualification. These muxes and the port gate
(``core_port_n``, which gates the valid, credit and ready outputs) are AO22 kit cells placed by name, as the
test-clock muxes are. Otherwise synthesis can merge a reset mux into the logic behind it, so that ``rst_n``
structurally reaches every core register. With ``test_mode`` low a reset pin reaches registers only through the
reset synchronizers and the lock release flops.

The PLL's Liberty views time ``lock`` from the rising edge of ``ref_clk``, with a delay for each corner, so the lock
crossings into ``clk`` and ``clk_reg`` are bounded like the other ``clk_ref`` crossings and the first stage of each
lock synchronizer is a constrained endpoint.

Floorplan
=========

The die is a 2:1 rectangle, long east to west, sized at 62% starting utilization. Utilization counts standard cells,
taps and macros over the core area. The first estimate follows from the planned cell count and the macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um2)
   * - standard cells, 80,000 at 0.12 um2
     - 9,600
   * - taps and end caps, about 12 a row in 481 rows of 0.27 um
     - 170
   * - configuration banks, 16 x 351.1
     - 5,618
   * - remap banks, 8 x 351.1
     - 2,809
   * - stall buffers, 4 x 280.9
     - 1,124
   * - ``ring_pll``
     - 1,600
   * - total
     - 20,920
   * - core at 62%
     - 33,740
   * - core at 2:1
     - 259.8 x 129.9 um

The estimate is weak on the cell side. The window array alone holds about 350 flops a bridge (11,100 at 32 bridges),
and with the reverse table (2,300), the inject queues (2,900) and the pipeline and stall-buffer registers the block
has about 20,000 flops, or 7,300 um2 as scan flops of 0.3645 um2. The first synthesis replaces the estimate by the
same sum, and the outline and pins are fixed at RTL freeze from it. The scan swap, the clock tree and timing repair
then take the utilization above 62% inside the fixed outline.

Traffic crosses the die in a middle band that holds the match array at its centre, with the two pipelines side by
side through it. The SRAMs stand in rows along the north and south edges so that no macro lies across the data flow.
Each SRAM has its pins on one vertical edge, so they are placed in pairs back to back (R0 and MY) with a pin channel
on each outer side. A channel of 5 um takes the 212 pins of a ``fakeregfile_128x64``, whose nets need at least 4.4
um of M3 and M5 tracks to turn.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - row
     - contents, west to east
     - width (um)
   * - north
     - 8 pairs of configuration banks over ``config_engine``, ``csr`` and ``hotplug``, next to the register and
       path-loss pins, at 16.7 um a pair plus two 5 um channels
     - 214
   * - south
     - downstream stall buffer pair beside the west input registers (26.7), ``ring_pll`` with its keep-out (50),
       ``freq_monitor``, 4 pairs of remap banks (107) and the upstream stall buffer pair beside the east input
       registers (26.7)
     - 210 and the monitor

Both rows fit the core width of about 260 um. The north row is 42 um high and the south row 45 um (the PLL and its
keep-out), which leaves a middle band of about 43 um for the array and the pipelines. The PLL is centred one third
of the way from the west corner, at about 87 um, with its south side on the core edge, so its keep-out spans about
62 to 112 um and leaves 62 um to the west for the downstream buffer pair and 148 um to the east for the remap banks
and the upstream buffer pair.

The keep-out is a placement blockage 5 um wide around the PLL, in which no cell stands. The PLL views have all their
pins on M7 along the north side and obstructions on M1 to M6 over the whole macro, so no M1 to M6 shape of the block
lies over it. Only M7 signal wires and M8 and M9 supply straps cross it. ``clk_ref`` enters on the south edge just
west of the keep-out, runs north through the keep-out on M5 and steps up to M7 north of the macro to reach the
reference pin without a buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 16 20

   * - edge
     - pins
     - count
     - layers
     - span
   * - west
     - ``up_*``, ``clk_west``
     - 265
     - M4, M6
     - middle third, 43 um
   * - east
     - ``dn_*``, ``clk_east``
     - 273
     - M4, M6
     - middle third, 43 um
   * - north
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``path_lost``, ``rst_n``, ``test_mode``, ``scan_*``, ``clk_scan``
     - 138
     - M5, M7
     - any
   * - south
     - ``clk_ref``
     - 1
     - M5
     - west of the keep-out

For the layout of commit 7777543 the pin placer put each pin of the middle third next to its logic, on both layers
of the edge, at a pitch of at least two M4 tracks (0.096 um) or two M6 tracks (0.128 um). The west pins span
y = 47.1 to 94.1 um and the east pins y = 47.1 to 83.8 um (see the integration notes, Pins). These pins are handed
off and frozen, so the floorplan now fixes every signal pin at its rectangle in the block abstract, through a pin
table generated from the abstract, and a netlist change cannot move a pin.

Power grid
==========

VDD and VSS use M1 and M2 rails on the cell rows, M5 and M6 straps over the rows and the SRAMs, and an M8 and M9
mesh. M6 and M8 both run east to west, so the M8 straps connect down where they cross M5 straps of their net,
through via stacks with small M6 and M7 pads. M7 carries no other supply shapes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 16 16

   * - layer
     - direction
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - east-west
     - rails on every row boundary
     - 0.018
     - 0.54 a net
   * - M5
     - north-south
     - straps over rows and SRAMs, to the SRAMs' M4 supply pins
     - 0.216
     - 5.4 a pair
   * - M6
     - east-west
     - straps
     - 0.288
     - 5.4 a pair
   * - M7
     - north-south
     - pads of the M8 to M5 stacks only
     -
     -
   * - M8
     - east-west
     - mesh between the M6 pairs, VDD and VSS alternating
     - 0.6
     - 2.7 a pair
   * - M9
     - north-south
     - four straps of a net under each bump pad, VDD and VSS groups 20 um apart
     - 2.0
     - 4.5 in a group, 40 a group

The M8 straps are 0.6 um wide because each stack down to M5 leaves an M6 pad as tall as the strap is wide, and the
rules allow M6 shapes at most 0.64 um across their run. Two straps of each net fit between the M6 pairs of every
5.4 um. The M9 straps stop at 2 um, the widest that the rules allow, so a bump's pad covers four of them.

The block is fed from the chip's bumps, on a 40 um grid with VDD and VSS offset by 20 um and 16 um pads. VDD bumps
stand at x = 11.41 + 40k um and VSS bumps 20 um east of them, in four rows at y = 12.5 + 40k um. Each bump is
modelled as feed points on the four M9 straps under its pad, four points on each strap 4 um apart. IR drop is
analysed with 1.5 mW on each 256x32, 1.2 mW on each 128x64, 2.5 mW on the PLL and the workload's activity on the
cells, and must stay within 2% (14 mV at 0.7 V) on each of VDD, VSS, ``VDD_PLL`` and ``VSS_PLL``. The SRAMs draw
37.8 mW together at 28 bridges.

The sign-off analysis adds these figures to the power that the SRAMs' Liberty views give at the workload's activity
(3.2 mW for each 256x32 and 6.4 mW for each 128x64). That makes about 4.7 and 7.6 mW, 134 mW together, and the grid
is sized for that load. The
stall-buffer register files in the south corners draw the most current in the smallest area, and the worst drop of
each net lies there, where the nearest bump of that net is over 10 um away.

The PLL pair has its own nets and its own grid over the macro's north half, where M8 and M9 carry no VDD or VSS. The
macro's supply pins are M7 strips over that half, ``VDD_PLL`` at its west end and ``VSS_PLL`` at its east end. The
M8 and M9 straps of the pair are 1.6 um wide at 10 um a pair, so each net has four M9 straps across the macro, and
the M8 straps cross the pins. Its bumps land over the PLL, each over its own net's end, and its feed points are
modelled on the M9 straps under the bump pad, at least two straps a net and within 10 um of an M8 strap. From a feed
point the current runs along M9, through a V8 array onto M8, along M8 and through a V7 array onto the pin.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - limit, 2% of 0.7 V
     - 14 mV
   * - current, 2.5 mW at 0.7 V
     - 3.6 mA
   * - resistance allowed from feed point to pin, each net
     - 3.9 ohm
   * - V8 array, 16 cuts at 6.3 ohm
     - 0.39 ohm
   * - V7 array, 16 cuts at 8.2 ohm
     - 0.51 ohm
   * - M9, two 1.6 um straps in parallel, up to 10 um at 0.4 ohm a square
     - 1.25 ohm
   * - M8, 1.6 um, up to 5 um to the pin from each side, two halves in parallel
     - 0.63 ohm
   * - worst case
     - 2.78 ohm, 10.0 mV (1.4%)

One V7 cut and one V8 cut in series take 14.5 ohm, nearly four times the budget. Arrays of 16 cuts (4 x 4) at each
via layer bring them to 0.91 ohm, under a quarter of the budget, so each net has at least 16 cuts at each of V7 and
V8. One 1.6 um strap fed from the south end of the north half would take 5 ohm over 20 um alone, which is why the
feed points lie on two straps or more and near the pins. A 4 x 4 V7 array spans 0.27 um (cuts of 0.032 um at 0.046
um spacing), so each PLL supply pin is at least 0.3 um square on M7. These figures cover the block's grid only (see
IR-drop share in the integration notes).

Clock tree
==========

The test-clock mux of ``clk`` stands against the PLL's clock output pin, just north of the keep-out. A planned trunk
on M5 and M6 runs from it north into the middle band and splits into taps for the west, centre and east regions and
for the two SRAM rows. The longest branch, to the east tap, is about 150 um. The tree builder works below the taps
only. The SRAM clock pins are driven from the register tree, not from a macro tree. ``clk_west`` and ``clk_east``
each have a driver beside their pin, fed from the port tap of their edge, which also clocks the registers on that
edge's port paths. Delay buffers ahead of the driver, or a feed from above the tap driver, bring the clock at the pin
to within 10 ps of the mean arrival of those registers at SS, so that a port path sees about the same clock at both
ends.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the insertion delay from the PLL output
     - budget at SS
   * - test-clock mux (an AO22, 40 to 55 ps, since ASAP7 has no clock mux cell)
     - 50 ps
   * - trunk to the taps
     - 120 ps
   * - tree below the taps
     - 180 ps
   * - total
     - 350 ps
   * - specified limit
     - 380 ps

Clock gates (``clock_gate``, an ICG with its test enable on ``scan_en``) gate the window registers by their write
enable and each pipeline stage's data registers by valid. ``clk_reg`` and ``clk_ref`` have small trees of their own
near the north pins and the monitor.

``clk_scan`` enters through one buffer that drives the three test-clock muxes, and ``clk_ref`` reaches its mux through
a buffer of its own while the PLL's reference pin stays on the bare port net. In shift mode ``clk_scan`` would reach
the small ``clk_reg`` and ``clk_ref`` trees about 200 ps ahead of the main tree, which has the trunk and the taps in
front of it. A chain of delay buffers on each of those two muxes' test inputs, which carry ``clk_scan`` alone, brings
their registers to the main tree's mean arrival in shift mode, so that shift-mode hold between the domains and at the
tester's ports needs no padding on functional paths.

Timing budget
=============

Every register-to-register stage has about 650 ps for logic and wire at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 833.3
   * - setup uncertainty, PLL jitter included
     - -25
   * - clock to output of a scan flop (SDFHx1, 40 ps clock slew, 6 fF)
     - -90
   * - setup of a scan flop
     - -30
   * - 5% OCV on the data path and the uncommon clock path
     - -35
   * - logic and wire
     - about 650

The compare stage is the planned worst path, with the broadcast fanning out to ``BRIDGES`` slices across the middle
band and a 44-bit magnitude compare in each. The walk's clip-and-bypass loop is the second.

The stream ports are timed against the forwarded clocks. The port budgets below give the time from the pin to the
first flop (inputs) and from the last flop to the pin (outputs).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - item (ps)
     - west in
     - east in
     - path loss in
   * - period
     - 833.3
     - 833.3
     - 833.3
   * - external delay
     - -333
     - -417
     - -375
   * - setup uncertainty
     - -25
     - -25
     - -25
   * - setup of the first flop
     - -30
     - -30
     - -30
   * - OCV
     - -15
     - -12
     - -13
   * - clock spread of the port registers
     - -30
     - -30
     - -30
   * - pin to first flop
     - about 400
     - about 320
     - about 360

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (ps)
     - west out
     - east out
   * - period less external delay and uncertainty
     - 475
     - 391
   * - clock to output
     - -90
     - -90
   * - OCV and clock spread
     - -45
     - -42
   * - last flop to pin
     - about 340
     - about 260

The layout flow times both corners in one session, in which a generated clock's latency takes one corner's early
edge and the other's late one, so the flow's constraints count the stream budgets from the registers' mean arrival,
each 15 ps tighter on both sides, and the forwarded clocks are judged at each corner in a session of its own
(scripts/port_timing.tcl).

Port registers stand within 60 um of their pins. That keeps the registers of one edge inside the region of one clock
tap, where the 30 ps spread assumed above holds, and leaves nearly the whole budget to the neighbour's wire. The
register port (2.25 ns on a 5 ns clock) and the scan ports (2 ns on 10 ns) have ample margin.

Scan and test
=============

Every functional flop is a scan flop in one of 16 chains, stitched by location after global placement. At about
20,000 flops a chain holds about 1,250, which shifts in 12.5 us at 100 MHz. All three functional clocks shift on
``clk_scan`` through their test-clock muxes, and a lockup latch (DLLx1) stands wherever a chain passes from one
clock tree to another. The reset synchronizers are left off the chains, and no chain ends on a synchronizer's first
stage. The clock gates' test enables are tied to ``scan_en``. In ``test_mode`` the PLL is disabled and the resets
come from the pins, so capture does not depend on the PLL. The scan ports are declared in the RTL with ``scan_out``
tied low until the chains are stitched in the layout.

Verification
============

The specification and a reference model come before the RTL. The reference model is a SystemVerilog class package
that predicts what leaves each edge and what each register reads, written from this specification and the interface
specification. The self-checking top-level testbench is written from the same documents by someone other than the
RTL's author, with a 1 ns / 1 fs timescale. The PLL model schedules each edge from accumulated real time and takes
its frequency offset, lock time and lock loss from a package of the testbench, so that the 0.1% and 0.3% offsets are
exact. The testbench runs in Verilator and in the four-state simulator, and all its runs together take under 40
seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - workload
     - back-to-back traffic in both directions at full credit after a short set-up, throughput and latency
       figures, the activity for power
   * - config
     - a Type 0 read on a non-zero bus from reset, enumeration, completion IDs, byte enables on every window dword
       with each byte read back, a write outside the window fields that starts no walk
   * - enumeration
     - enumeration with no remap entry written, a bus below a leaf passing unchanged
   * - window
     - a window-changing write under traffic and its hold, a child at a lower index than its parent, a bad order
       and its error bit
   * - hotplug
     - back-to-back reads to a lost path under full upstream load with exactly one completion per read and no
       queue overflow, a 64-bit MSI
   * - remap
     - remap exceptions in both directions, upstream source-check failures and their URs
   * - monitor
     - offsets of +0.1% and -0.1% (no flag) and +0.3% and -0.3% (flag), the measured period printed
   * - lock
     - lock loss in mid-traffic, PLL disable and re-enable, no core release on a stale lock
   * - resets
     - each reset alone in mid-traffic and in mid-access, an access in the first cycle after each reset, the
       minimum lengths alone and together, a reset in each cycle of a register transfer between clocks
   * - random
     - mixed random traffic against the model, seeded by ``+seed=N``
   * - model_cex
     - the model checks' counterexamples as directed cases
   * - link_disable
     - release 1.1 only, run after hotplug in the same simulation: Link Disable set and cleared by the host and by
       the register port in mid-traffic, requests of every kind to the disabled leaf with a UR for each non-posted
       one, memory writes, a read and a completion from the device behind a disabled leaf (none reaches the host,
       and the read gets a UR), a path loss in the same window, a path change at the write's own edge and one
       edge either side (including both cancelling cases), register-port writes that split a host stream and a
       device stream, a register-port write of dword 0x70 that clears the bit with the path up and with it lost,
       requests waiting behind a window walk, the bit on bridge 0, on a bridge with children and on every bridge
       as a leaf, writes that must leave it, a leaf moved to a lost path and back and a bridge made a leaf on a
       lost path and moved to a path that is up (no changed bit), and a core reset

The testbench prints these figures, which the specification's sign-off limits bound.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - line
     - meaning
     - limit
   * - ``FIGURE downstream_flits_per_cycle X``
     - flits out per cycle over the workload's measurement window
     - at least 1.0
   * - ``FIGURE upstream_flits_per_cycle X``
     - the same, upstream
     - at least 1.0
   * - ``FIGURE downstream_latency_cycles N``
     - largest edge-to-edge latency of an uncontended flit
     - at most 9
   * - ``FIGURE upstream_latency_cycles N``
     - the same, upstream
     - at most 9
   * - ``FIGURE window_hold_cycles N``
     - longest routing hold after a window-changing write
     - at most ``BRIDGES + 8``
   * - ``FIGURE bridges N``
     - ``BRIDGES`` as read from the ID register
     - 12 to 40

The TLP ordering with its reservations and the route-and-walk pipeline are model-checked at three bridges and two
paths, with one model of the messages and one of the pipeline cycle by cycle. Each model runs in under five minutes,
and their results, the decisions they fixed and their counterexamples are in the model-check document. Each
counterexample is a directed case of the ``model_cex`` run.

Sign-off runs the testbench on the RTL and on the synthesized and final netlists, needs 90% line and branch coverage
from RTL freeze on, and needs the runs to catch 26 of 30 mutants and 14 of 20 more in control logic. The project's
own checks add a scan shift simulation through every chain with one capture cycle and the PLL model unlocked, a
four-state simulation in which no control output is unknown after reset, and reports from the routed database of the
PLL keep-out, the PLL-rail IR drop and the clock insertion delay.

Release 1.1: Link Disable
=========================

Release 1.1 gives the Link Disable bit of a leaf bridge's Link Control register (PCI Express Base Specification,
Link Control register, bit 4) its effect, as the interface specification describes under Hot-plug and Routing. It is
made as an ECO on the routed release 1.0 database, so the outline, the pins and the clock tree stay as handed off.
The released RTL and testbench are kept unchanged, and the change is a patch in ``eco/`` that the build applies to
a copy.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - ``config_engine``
     - one Link Disable flop per bridge 1 to ``BRIDGES-1``, written in the engine's write state with the SRAM's copy
       of dword 0x70 when byte 0 is enabled, cleared by the core reset, and a flop that tells the hot-plug unit in
       the next cycle that a write has changed the bit of a leaf bridge other than bridge 0. A read of dword 0x70
       takes Data Link Layer Link Active from the hot-plug unit's path state and the SRAM's copy of Link Disable
       in the same dword, which equals the flop on every bridge that has a link.
   * - ``hotplug``
     - DLL state changed is set by a path change on a bridge whose Link Disable is clear, and by a Link Disable
       change on a bridge whose path is up. The engine still addresses the changed bridge in the cycle after its
       write, so that bridge's path state comes from the select that the status reads already use, and no path
       select per bridge is added. When both change in one cycle the link changes only if the path and Link
       Disable now agree. Presence detect changed is still set by a change of the path.
   * - ``window_array``
     - the resolve stage picks each bridge's Link Disable with its other attributes and registers it in stage 5,
       downstream as stored and upstream only for a leaf
   * - ``down_pipe``
     - the decision in stage 6 takes a leaf as down when its path is down or the resolved bridge's Link Disable bit
       is set, so the existing drop and UR rules apply
   * - ``up_pipe``
     - the source check in stage 6 fails a TLP whose source is a leaf with Link Disable set
   * - ``stirling_vse``
     - the Link Disable vector from the engine to the hot-plug unit and the window array, and the resolved bits to
       the pipelines

The new logic is small: 30 flops (27 Link Disable flops, the toggle flop and a resolved bit in each direction) and
one more bit in each resolve stage's pick, which selects it by the same one-hot winner as the path and leaf bits
beside it. A first form selected the bit in stage 6 by the resolved bridge number, through a 28-to-1 select after
the stage 5 register, and still missed setup by 113 ps after a first repair (the router's extraction), so the bit
now travels with the other attributes and stage 6 reads a register. Release 1.1's RTL change was written so that the released logic
stays where it can: the downstream bus rewrite keeps its path condition, because a header that is not forwarded is
never captured, and the hot-plug unit reuses the status select instead of a path select per bridge, which took the
ECO from about 1,400 new cells to about 700. The pipelines' decisions on the path alone and the hot-plug unit's path
events are kept as nets, and Link Disable gates behind them, so that the ECO adds a few gates behind the released
logic instead of rebuilding its deep decision cones, whose copies missed setup by about 100 ps on the ECO layout. No new crossing and no new port is made.

The ECO is computed from the patched RTL. The copy is synthesized with the release script, the registers whose next
state differs from the 1.0 netlist's are found by simulation of both netlists, and their changed logic is copied into
the routed database up to nets that both netlists share. The new cells are placed next to the cells that they
connect, and only cells in their way move. The new flops are scan flops, stitched into a chain behind a flop on the
same clock leaf net, and their clock pins join the leaf net of the nearest flop of the same clock. The nets that
changed, and those of any cell that moved, are routed again. Setup and hold are judged and repaired on the sign-off extraction, and the outline, the pins and the pin
order are held to the 1.0 database by the ECO's own sign-off configuration. Every own check of the release runs again
on the ECO layout, the scan shift through every chain and the insertion delay among them, and the hand-off views and
chain lists are written again. The patched testbench runs on the patched RTL and on the ECO netlist. The patched
synthesis is proved equal to the patched RTL, and the ECO netlist equal to the patched synthesis.

The testbench patch brings the reference model to release 1.1 and adds the link_disable run (see Verification). That
run follows the hotplug run in the same simulation (``+test=hotplug +next=link_disable``), so the patched testbench
keeps the twelve runs that the sign-off allows. The released runs pass on the patched RTL with the released model
and with the patched one.
