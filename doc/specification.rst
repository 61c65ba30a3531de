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
to the engine use the same hold, and wait two more cycles after both heads are held so that the last header issued
has passed resolve. An access that starts a walk leaves a gap of ``BRIDGES + 5`` cycles in each stream from the
cycle in which both heads are held; a head that stops first also waits for the other head to end its TLP or its
ready inject slots.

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
laid out by the release flow in the release 1.0 outline, with the 1.0 pins, pin order and power pins, so the chip top
takes it in the 1.0 slot. The released RTL and testbench are kept unchanged, and the change is a patch in ``eco/``
that the build applies to a copy.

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

The release flow lays out the patched copy with release 1.0's pin table and with release 1.0's settings up to the
ECO stage. The ECO stage has settings of its own (eco/flow.tcl): it reads the constraints after the routed wires,
repairs setup to a 35 ps margin, and keeps setup in its hold repair. The outline, the pins and the pin order are
held to the 1.0 layout by the release's own sign-off configuration. Every own check of release 1.0 runs on the 1.1
layout, and the hand-off views and chain lists are written from it. The patched testbench runs on
the patched RTL and on the final netlist. The placed netlist is proved equal to the patched RTL, and the routed
netlist equal to the placed one.

The same change also exists as an ECO on the routed 1.0 database, for a change that must keep that database. The
copy is synthesized with the release script, the registers whose next state differs from the 1.0 netlist's are found
by simulation of both netlists, and their changed logic is copied into the routed database up to nets that both
netlists share. The new cells are placed next to the cells that they connect, and only cells in their way move. The
new flops are scan flops, stitched into a chain behind a flop on their clock leaf net, and their clock pins join the
leaf net of the nearest flop of the same clock that has a scan flop to stitch behind. The nets that changed, and
those of any cell that moved, are routed again, and setup and hold are repaired on the sign-off extraction. These
stages (``make eco_patch_gds``) run outside the build and CI.

The testbench patch brings the reference model to release 1.1 and adds the link_disable run (see Verification). That
run follows the hotplug run in the same simulation (``+test=hotplug +next=link_disable``), so the patched testbench
keeps the twelve runs that the sign-off allows. The released runs pass on the patched RTL with the released model
and with the patched one.

Release 2.0: the 1.3 GHz grade
==============================

Release 2.0 is a faster speed grade of the block. It has the function of release 1.1 at 1.3 GHz (769.2 ps) and is
a new layout that drops into the slot of release 1.0 in the chip top. Its RTL is that of release 1.1 (``rtl/`` with
the patch in ``eco/``) at ``BRIDGES`` 28, unchanged, and the grade is reached by implementation alone (synthesis,
placement, the clock tree, threshold voltages and the power grid). A path that cannot be closed without an RTL change
is reported with its paths and not changed. The grade is signed off as ``stirling_vse_1300`` with separate locked
limits, and its flow settings and build folder are separate from those of the releases, so the release 1.0 and 1.1
builds still give their final databases (DEF checksums a06c1aec6c43 and 01d2c82bed40).

The interface specification holds for the grade as written. Its figures in block clock cycles are unchanged, and
those in time only shorten. The register port's watchdog of 64 ``clk_reg`` cycles (320 ns) still outlasts the longest
core access, which takes about 305 block cycles at 40 bridges (235 ns at 769.2 ps) and about 20 ns for the
crossings.

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - clock
     - release 1.1
     - release 2.0
   * - ``clk``, ``clk_west``, ``clk_east``
     - 833.3 ps, divider 12
     - 769.2 ps, divider 13
   * - ``clk_reg``
     - 5 ns
     - 5 ns
   * - ``clk_ref``
     - 10 ns
     - 10 ns
   * - ``clk_scan`` (shift)
     - 10 ns
     - 10 ns

The budgets, the uncertainties (25 ps setup, 8 ps hold), the 5% OCV and the 10% derate of the SRAM views keep their
release 1.0 values in picoseconds. Setup is timed at SS and hold at SS and FF. The insertion delay from the PLL output
stays within 380 ps on the tree and budget of Clock tree (350 ps planned, and 335.0 ps measured in release 1.0 and
334.7 ps in release 1.1 on the layouts of commits 7777543 and 4017df7, with the late derate). The constraints bound
the ``clk_reg`` and ``clk_ref`` crossings into ``clk`` and the assertion of ``rst_n`` to one ``clk`` period, so these
bounds tighten to 769.2 ps with it.

Divider and frequency monitor
-----------------------------

The divider's reset value stays 12, so the block starts at 1.2 GHz, which the grade's layout meets with 64 ps more
in every stage. The monitor's expected count follows the divider as ``{divider, 10'd0}``, which is 13,312 at 13. The
reset value of ``MON_LIMIT`` (24) is 0.2% of 12,288, and 26 is 0.2% of 13,312 (26.6) rounded down as the reset value
is. The divider is taken only while the enable is clear (a write that sets the enable takes the new divider with it),
so firmware sets the grade up in this order:

#. Clear the enable in ``PLL_CTRL``.
#. Write 13 into the divider and set the enable.
#. Once the core has left reset, read the divider back.
#. Write ``MON_LIMIT`` from the divider read back (24 at 12, 26 at 13).

``MON_LIMIT`` is a ``clk`` register and returns to 24 at every core reset, so step 4 follows every enable of the PLL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting
     - after reset
     - release 2.0
   * - divider (``PLL_CTRL[13:8]``)
     - 12
     - 13, written with the enable clear
   * - ``clk`` period
     - 833.3 ps
     - 769.2 ps
   * - expected count
     - 12,288
     - 13,312
   * - ``MON_LIMIT``
     - 24
     - 26, written from the read-back divider after each enable
   * - smallest deviation that sets the flag
     - 25 counts (0.20%)
     - 27 counts (0.20%)

The monitor flags a deviation that exceeds the limit. At 13,312 counts the cases of the monitor run fall as below,
with the one or two counts that the gate's synchronization can add or take.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - offset
     - deviation (counts)
     - with the synchronization
     - against 26
   * - 0.1%
     - 13.3
     - 11 to 16
     - no flag
   * - 0.3%
     - 39.9
     - 37 to 42
     - flag

A limit left at 24 would flag from 25 counts, 0.19% at 13,312, which is slightly stricter than specified. A limit of
26 with the divider still at 12 would flag only from 27 of 12,288 counts (0.22%), which is looser, and the read-back
of step 3 prevents it.

Testbench of the grade
----------------------

The grade is verified with the released testbench and reference model and release 1.1's test patch, all of which stay
as released. A further test patch for the grade, in ``grade/``, is applied to the copy after those of ``eco/``. It
makes the PLL divider and the monitor limit run settings, whose defaults are the released values (12 and 24), and it
removes or weakens no check. Every run of the grade sets 13 and 26. The workload then runs ``clk`` at 769.2 ps, which
sign-off's power check needs (the clock of most registers within 1% of the SDC's period), so the power and the IR drop
are those at 1.3 GHz. The monitor run checks 0.1% and 0.3% offsets, both signs, at 13,312 counts. The grade's netlists
are proved equal to release 1.1's RTL, as those of release 1.1 are.

The patch also checks that the settings stay in force. Every bring-up of the PLL, after power-on, a block reset or
a PLL disable, ends with a read of ``PLL_CTRL`` (the divider must be the run's setting), a fresh write and read of
``MON_LIMIT`` where a limit is given, and a measurement of ``clk_west`` over 256 cycles against 10 ns divided by the
divider. The workload run measures the period over its whole window. The monitor run requires the limit to be 0.2%
of the expected count, rounded down, and at the +0.3% offset it writes a limit three counts above the deviation
(no flag) and four below it (flag) before it restores the setting. The lock run writes the other divider (12 or 13)
with the PLL enabled and checks that the divider, the period and the limit from the read-back divider stay those
of the setting.

Stage budget at 1.3 GHz
-----------------------

A register-to-register stage has about 570 ps for logic and wire at SS. The flop figures are those of Timing budget
(SDFHx1 at SS). Sign-off derates the launch and capture clock paths by 5% below their common point, which adds up to
about 18 ps within one tap (180 ps of tree on each side) and 20 to 25 ps across taps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 769.2
   * - setup uncertainty, PLL jitter included
     - -25
   * - clock to output of a scan flop (SDFHx1, 40 ps clock slew, 6 fF)
     - -90
   * - setup of a scan flop
     - -30
   * - 5% OCV on clock to output, logic and wire (0.05 x 660)
     - -33
   * - 5% OCV on the uncommon clock path within one tap
     - -18
   * - logic and wire
     - about 570

Timed at 769.2 ps, the release 1.1 ECO layout of commit 4017df7 (+10.5 ps at 833.3 ps) would miss by about 54 ps on
its worst register path, and the release 1.0 layout of commit 7777543 (+52.5 ps) by about 12 ps. The grade is
therefore a new layout and not a release timed again.

A read of a ``fakeram7_256x32`` or a ``fakeregfile_128x64`` launches from the macro's clock pin. Both views give 218
ps from clock to output at every slew and load, and the 10% derate of the typical-only views takes the place of the
OCV on that delay.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 769.2
   * - setup uncertainty
     - -25
   * - clock to output of the SRAM, 218 ps with the 10% derate
     - -240
   * - setup of a scan flop
     - -30
   * - 5% OCV on logic and wire (0.05 x 425)
     - -21
   * - 5% OCV on the uncommon clock path, across taps
     - -25
   * - logic and wire after the read
     - about 425

An SRAM read always crosses taps, because the SRAM rows have taps of their own and the flops that capture the read
stand in the middle band. Of the 425 ps, about 350 ps are planned for logic, which leaves about 75 ps for the wire
from the SRAM rows to the middle band. The paths concerned are the remap read of upstream stage 3, the reads of the
configuration banks in ``config_engine`` and the reads at the stall-buffer heads. The figures rest on the
typical-only views and are estimates.

Two kinds of endpoint have less. A path captured at an SRAM's input pins meets the views' setup of 50 ps (55 ps
with the derate) and crosses taps, so it has about 540 ps after a flop and about 400 ps after an SRAM read (upstream
stage 2 ends at the remap banks' address pins). A clock-gate enable is captured by the gate's clock, which arrives
about 40 to 60 ps ahead of the registers that it gates, against an ICG setup of 45 to 100 ps at SS by size, so an
enable has about 450 to 510 ps. The SRAMs are placed, and SLVT cells used, against these figures.

Port budgets at 1.3 GHz
-----------------------

The stream and path-loss budgets keep their values in picoseconds and still count from ``clk_west`` and
``clk_east`` at the pin, so each port path loses the whole 64.1 ps of the shorter period. The items below are those
of Timing budget.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - item (ps)
     - west in
     - east in
     - path loss in
   * - period
     - 769.2
     - 769.2
     - 769.2
   * - external delay
     - -333
     - -417
     - -375
   * - period less external delay
     - 436.2
     - 352.2
     - 394.2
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
     - about 336
     - about 255
     - about 296
   * - the same at 1.2 GHz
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
     - 411.2
     - 327.2
   * - clock to output
     - -90
     - -90
   * - OCV and clock spread
     - -45
     - -42
   * - last flop to pin
     - about 276
     - about 195
   * - the same at 1.2 GHz
     - about 340
     - about 260

The release 1.1 ECO layout met the port budgets with 69.9 ps to spare on its worst group (east inputs at SS), so the
same paths would keep about 6 ps at 769.2 ps. The port registers and the clock taps that feed them and the forwarded
clocks therefore need work of their own, and the port paths are the first to take SLVT cells. The register port (2.25
ns on the 5 ns ``clk_reg``) and the scan ports (2 ns on 10 ns) are unchanged, with the margins of release 1.0.

Threshold voltage
-----------------

Releases 1.0 and 1.1 use no SLVT cells. The grade's synthesis maps to LVT and RVT cells as before, and SLVT cells
are used only where a setup path needs them. The SLVT share must stay within 32% of the standard cells (the
specification's limit) and is planned under 15%, to leave room for later ECOs. It is counted on the grade's final
layout, fillers and taps left out, by the project's cell report, which fails ``make signoff`` when the share is over
32%. In the kit's views an SLVT cell is 15 to 20% faster at SS than its LVT twin.

SLVT leakage enters the power and the IR-drop analysis. At TT, where that analysis runs, an SLVT cell of the kit leaks
about ten times as much as its LVT twin (a mean of 11.4 against 1.1 nW over the kit's cells). At 15% of about
81,000 cells that adds about 0.13 mW, and at 32% about 0.27 mW, which moves the IR drop by less than 0.01 of a
percentage point (estimates).

Faster cells shorten hold paths as well. At FF the kit gives these delays, each the mean of rise and fall at 40 ps
input slew.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - cell at FF (ps)
     - LVT
     - SLVT
   * - SDFHx1, clock to output at 5.8 fF
     - 48.3
     - 41.0
   * - BUFx2 at 11.5 fF
     - 29.3
     - 25.6

An SLVT flop launching a short path takes about 7 ps off its hold slack and every SLVT buffer on it about 4 ps,
against the +12.3 ps at FF of both releases on those layouts. Hold is therefore repaired at SS and FF together, as in
release 1.0, with 15 ps of margin at the clock-tree and routing stages, 20 ps on the clock gates' enables, and 10 ps
on sign-off's extraction in the last repair.

IR drop at 1.3 GHz
------------------

Sign-off runs the workload at the SDC's period, so the static IR drop grows with the clock. The cells' power and the
power that the SRAMs' Liberty views give scale with frequency, and the specified figures (1.5 mW a 256x32, 1.2 mW a
128x64, 2.5 mW for the PLL) do not. The worst place of ``VSS`` and of ``VDD`` lies beside a stall-buffer register
file, where 6.4 of the 7.6 mW of each register file scale, so the drop there grows by a factor of (1.2 + 6.4 x 13/12)
/ 7.6 = 1.070. The whole block then draws about 177 mW where release 1.0 drew 166.4 mW on the layout of commit
7777543. These figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - net
     - release 1.0 at 1.2 GHz
     - 1.3 GHz on the 1.0 grid
     - release 2.0 target
   * - ``VDD``
     - 1.42%
     - 1.52%
     - at most 1.8%
   * - ``VSS``
     - 1.82%
     - 1.95%
     - at most 1.8%
   * - ``VDD_PLL``
     - 0.19%
     - 0.19%
     - at most 1.8%
   * - ``VSS_PLL``
     - 0.23%
     - 0.23%
     - at most 1.8%

Each net of the grade keeps at least 10% of the 2% limit in hand, so sign-off's figure of each must be 1.8% or less.
On ``VSS`` that needs the drop at its worst place about 8% lower than the 1.0 grid would give. The PLL pair's grid
stays as in release 1.0.

The M9 straps are the abstract's power pins and stay as in release 1.0, and the grid is changed only where the drop
arises. The worst ``VSS`` place of release 1.0 on that layout, at (4.9, 32.4), lay beside the downstream stall
buffers' register-file pair, up to 17 um of M8 from the nearest ``VSS`` bump column, and that current reaches M9 along
the east-west layers. The pair is therefore first centred on x = 21.41 um, the boundary between a ``VDD`` and a
``VSS`` bump column, so that each net has M9 straps over one of its two macros. M8, M5 and M6 are strengthened, in the
order of the table, only if the IR figures of the grade's layout leave a net over its target.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - part
     - release 1.0
     - release 2.0
   * - downstream stall buffers' register files
     - at the west end of the south row, 5 um from the core edge
     - centred on x = 21.41 um
   * - M9 straps
     - 2.0 um, four of each net under every bump pad
     - unchanged
   * - M8 straps
     - 0.6 um, two of each net in every 5.4 um (22% of the height)
     - if needed, 0.8 um (30%) with a third more V8 cuts and the stacks' pads within the deck's 0.64 um
   * - M5 straps
     - 0.216 um, one of each net in every 5.4 um
     - if still needed, 0.312 um over the register files only
   * - M6 straps
     - 0.288 um, one of each net in every 5.4 um
     - if still needed, 0.416 um
   * - M1 and M2 rails
     - 0.018 um on every row boundary
     - unchanged

M8 carries no signal, so a wider M8 costs no tracks. A wider M5 would take 4 of the 112 M5 tracks in every 5.4 um,
so it is kept off the middle band, where the broadcast and the SRAM rows already compete for them. The final figures
come from the grade's routed database and are recorded in the targets table of the README.

Drop-in
-------

The grade takes the slot of release 1.0 with its outline, signal pins, pin order and power pins. The forwarded clocks
(769.2 ps), the Liberty views, the SDC and the supply current (about 177 mW) change for the chip top, and the
integration notes list what the chip top must time and analyse again.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - rule
   * - outline
     - 282.42 x 141.21 um, equal to the 1.0 abstract
   * - signal pins
     - every pin's name, layer, shape and place from the pin table (``flow/pins.csv``), equal to the 1.0 abstract
   * - pin order
     - equal to the 1.0 abstract
   * - power pins
     - the M9 straps of ``VDD``, ``VSS``, ``VDD_PLL`` and ``VSS_PLL``, equal to the 1.0 abstract, with the bumps and
       feed points of release 1.0
   * - ``ring_pll``
     - 74.304 to 114.304 by 2.16 to 42.16, R0, fixed by the bumps that land over it, with its keep-out and the rules
       over it as in release 1.0
   * - SRAMs, cells, clock tree, grid below M9
     - may move

The grade's sign-off configuration holds the outline, the pins and the pin order to the final database of release
1.0, and the hand-off acceptance reads the grade's views at the 1.0 abstract.

Release 3.0: the 40-bridge derivative
=====================================

Release 3.0 is a derivative of the block for a dock with more chained USB4 devices. It has the function of release
1.1 at ``BRIDGES`` 40, the top of the accepted range, at 1.2 GHz (833.3 ps), in a new outline for a chip top that
gives it a separate slot. The main design stays at 28 bridges. The derivative's RTL is that of release 1.1
(``rtl/`` with the patch in ``eco/``) with ``BRIDGES`` set to 40 on the copy, and nothing else changed. It is signed
off as ``stirling_vse_40`` with separate locked limits. Its copy (build/derivative/src), layout
(build/derivative/layout), make rules (derivative/derivative.mk) and flow settings (derivative/flow.tcl) are its own,
so that the builds of releases 1.0, 1.1 and 2.0 give the same final databases as without it (DEF checksums
a06c1aec6c43, 01d2c82bed40 and 12403b70949b).

Every target of release 1.0 holds unchanged: setup at SS with 5% OCV and 25 ps of uncertainty, hold at SS and FF with
8 ps, the stream and path-loss budgets from ``clk_west`` and ``clk_east`` at the pin and the register port's 2.25 ns,
at most 9 cycles edge to edge and one flit a cycle in each direction, the 2:1 outline at 62% starting utilization,
at most 32% SLVT cells, signals on M1 to M7, IR drop within 2% on each of the four supply nets, at most 380 ps of
insertion from the PLL output, no cell in the keep-out and no M1 to M6 shape over the PLL. The window hold is bounded
by ``BRIDGES + 8``, 48 cycles at 40 bridges.

The interface specification holds for the derivative as written, with ``BRIDGES`` read as 40 from the ID register.
The longest core access, about 305 block cycles at 40 bridges (Register port in the interface specification), still
ends within the register port's 320 ns watchdog.

The released testbench, reference model and release 1.1 test patch are used unchanged. The bench takes the bridge
count from the design, so every run exercises the 40 bridges and ``FIGURE bridges`` reads 40. The hand-off carries the
views of release 1.0, built from the derivative's layout and accepted by a test top at its abstract.

Size and outline
----------------

The derivative's first synthesis (833.3 ps, LVT and RVT cells, macros included, before scan) is compared below with
release 1.1 at 28 bridges in the same flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1, 28 bridges
     - release 3.0, 40 bridges
   * - cells
     - 80,854
     - 102,808
   * - registers
     - 22,571
     - 28,015
   * - area with macros (um2)
     - 23,294.1
     - 28,919.2

The 12 added bridges took 21,954 cells, about 3,660 for each pair of bridges. The first estimate of 89,200 cells took
1,430 cells a pair from the bridge count record, and it was low. That record's own counts on one RTL (80,597 cells at
28 bridges and 86,333 at 32) give about 2,870 a pair, and the derivative added more than either. The likely cause, not
measured module by module, is logic that grows with the square of the bridge count, such as the child clear (each
bridge against the 39 others), together with the selects by bridge number, which gain a level because 40 bridges need
a sixth select bit where 28 and 32 need five. The count stays under the 110,000 cells that one sign-off level fits, so
the derivative goes on. The locked ceiling (178,400 cells) stays at twice the first estimate, as for every level.

The outline is sized at 62% starting utilization from the derivative's floorplan, with utilization counted as in
release 1.0 (standard cells, taps and macros over the core area).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (um2 unless stated)
     - release 1.0
     - release 3.0
   * - standard cells
     - 12,987.6
     - 16,586.8
   * - taps (6,769 and 8,318)
     - 197.4
     - 242.6
   * - configuration banks, 14 and 20 x 351.1
     - 4,915.7
     - 7,022.4
   * - remap banks, 8 x 351.1
     - 2,809.0
     - 2,809.0
   * - stall-buffer halves, 4 x 280.9
     - 1,123.6
     - 1,123.6
   * - ``ring_pll``
     - 1,600.0
     - 1,600.0
   * - total
     - 23,633.3
     - 29,384.3
   * - rows of 0.27 um
     - 507
     - 566
   * - core (um)
     - 278.10 x 136.89
     - 309.96 x 152.82
   * - starting utilization
     - 62.08%
     - 62.03%
   * - die at 2:1 with a 2.16 um margin (um)
     - 282.42 x 141.21
     - 314.28 x 157.14
   * - die area
     - 39,881
     - 49,386

The release 1.0 column is that of its floorplan stage. The first estimate of about 302 x 151 um rested on 89,200
cells, so the outline is about 4% larger in each direction. It is fixed at 566 rows before the first layout, and the
derivative's sign-off configuration holds it as a goal on ``die_area_um2`` (49,385 to 49,386). The scan swap, the
clock tree and timing repair then take the utilization above 62% inside it.

Floorplan
---------

The floorplan follows the data flow of release 1.0 on the larger die and is built by the same scripts. The
derivative's settings give the row count and the places of the two register-file pairs. The positions below are from
the derivative's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - row
     - contents
     - x (um)
   * - north
     - 20 configuration banks in 10 back-to-back pairs (16.72 um a pair) with 10 um gaps, centred, over
       ``config_engine``, ``csr`` and ``hotplug``, next to the register and path-loss pins, y from 112.94 um
     - 28.59 to 285.88
   * - south
     - downstream stall buffer pair, centred on x = 21.41 um
     - 13.08 to 29.80
   * -
     - ``ring_pll``, south side on the core edge
     - 84.67 to 124.67
   * -
     - PLL keep-out, up to y = 47.16 um
     - 79.67 to 129.67
   * -
     - ``freq_monitor``
     - between the keep-out and the remap banks
   * -
     - 4 pairs of remap banks with 10 um gaps, closed up to the west of the upstream pair
     - 166.20 to 263.08
   * -
     - upstream stall buffer pair, centred on x = 281.41 um
     - 273.05 to 289.77

The PLL stands a third of the die's width from the west corner less half its width, on a 1.728 um step, at x =
84.672 um. That is 10.368 um east of its release 1.0 place, and its reference and supply bumps move with it.
``clk_ref`` enters on M5 at x = 78.672 to 78.696 um, 1 um west of the keep-out as in release 1.0, and reaches the
PLL's reference pin without a buffer as in release 1.0.

The chip's bumps keep the 40 um grid and the four rows at y = 12.5 + 40k um. The outline holds eight VDD columns, at
x = 11.41 + 40k um (k = 0 to 7), and seven VSS columns, at x = 31.41 + 40k um (k = 0 to 6). An eighth VSS column
would put its pad past the die's east edge. The M9 straps stand under the columns as in release 1.0, four of a net
under each pad. The feed points (signoff/stirling_vse_40.bumps.toml) are written by ``scripts/bump_sources.py
--vdd-columns 8 --vss-columns 7 --pll-shift 10.368``, the last option moving the PLL pair's bumps with the macro.

The boundaries between a VDD and a VSS column lie every 20 um, at x = 21.41 + 20k um. Each register-file pair is
centred on one of them, so that each net has M9 straps over one of its two macros, as release 2.0 did for the
downstream pair. The downstream pair takes the boundary at 21.41 um, as in release 2.0. The upstream pair takes the
boundary at 281.41 um, the easternmost that leaves the pair its 5 um pin channel inside the core, and the remap banks
close up to its west.

The middle band runs from the south row to the north row at y = 112.94 um. It is 68.8 um high over the remap banks and
65.8 um over the keep-out, less the halos. The match array of 40 slices, about 120 um long in the review's estimate,
would stand with its west end over the PLL column if centred on the die (design review, D-3). The flow sets no region
for the array. Over the PLL column (x = 79.67 to 129.67 um) the array may take only the band's height less the halos,
and if the placement density or the congestion map at global route shows it crowded there, the array is given a region
that starts east of the column.

Pins
----

The derivative has a pin table of its own (derivative/pins.csv), written from the release 1.0 table by
``scripts/derive_pin_table.py`` for the derivative's row count (``make deriv_pin_table``). The floorplan fixes every
signal pin at its rectangle in that table, and ``make deriv_pin_table_check`` holds the committed table equal to one
derived again. The table is written by these rules:

- Every signal pin keeps the edge, layer and shape that it has in release 1.0, and its place in the order along its
  edge.
- A west or east pin keeps its height as a share of the die's height, so the streams stay on the middle third.
- A north pin keeps its distance from the west corner as a share of the die's width.
- ``clk_ref`` keeps its distance west of the PLL keep-out, which moves with the PLL.
- Each centre goes to the nearest track of its layer, and on to the next track where it would stand at or before the
  pin ahead of it on its edge, or within one track of the pin ahead on its own layer.
- The script fails if the order along any edge changes, or if a pin falls off its edge.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 16 20

   * - edge
     - pins
     - count
     - layers
     - span (um)
   * - west
     - ``up_*``, ``clk_west``
     - 265
     - M4, M6
     - y = 52.42 to 104.74
   * - east
     - ``dn_*``, ``clk_east``
     - 273
     - M4, M6
     - y = 52.42 to 93.29
   * - north
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``path_lost``, ``rst_n``, ``test_mode``, ``scan_*``, ``clk_scan``
     - 138
     - M5, M7
     - any
   * - south
     - ``clk_ref``
     - 1
     - M5
     - x = 78.672 to 78.696

The 677 pins are those of release 1.0 in the same order, so the new top's bus planning carries over.

Address map and hold at 40 bridges
----------------------------------

The register map of the interface specification takes these extents at 40 bridges.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - registers
     - addresses
     - at 40 bridges
   * - ``TOPOLOGY[b]``
     - 0x1000 to 0x109C
     - 40 registers, ending below 0x1000 + 4 x 40 = 0x10A0
   * - ``ORDER[i]``
     - 0x1100 to 0x119C
     - 40 places of the visiting order
   * - ``CONFIG[b][d]``
     - 0x8000 to 0xCFFF
     - 128 dwords (0x200 bytes) a bridge, bridge ``b`` in bank ``b/2`` of 20

The hold follows the table under Window array and recompute, with one walk cycle for each of the 40 bridges.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - cycles
   * - planned hold, ``BRIDGES + 6``
     - 46
   * - specified bound, ``BRIDGES + 8``
     - 48

The 128-flit stall buffers still absorb the traffic of a whole hold at one flit a cycle.

Stage budget at 40 bridges
--------------------------

The derivative runs at the period of release 1.0. With the 5% derate of the clock paths below their common point,
which the budget of release 2.0 added, a register-to-register stage has about 634 ps for logic and wire at SS.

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
   * - 5% OCV on clock to output, logic and wire (0.05 x 724)
     - -36
   * - 5% OCV on the uncommon clock path within one tap
     - -18
   * - logic and wire
     - about 634

A path that starts at an SRAM read has about 490 ps for logic and wire, after the read (218 ps, 240 ps with the 10%
derate), the OCV and 25 ps of clock-path derate across taps.

Four path classes grow with the bridge count and are the expected worst. Their increments are estimates at SS, one
level of a tree or select being taken as 15 to 25 ps. The starting figures are those of the release 1.0 placement
report of commit 7777543, taken before setup repair.

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 20 22

   * - class
     - stage
     - release 1.0 placed (ps)
     - increment at 40 (ps)
     - expected placed (ps)
   * - compare: the broadcast to 43% more compare inputs along an array about 22% longer
     - 4
     - better than -3.4 (not among the five worst endpoints)
     - 20 to 40, a buffer level and the longer wire
     - no worse than about -23 to -43
   * - resolve: child clear over the 39 other bridges, priority encoder over 40, and the 40:1 select of the winner's
       path and bus offset, in series
     - 5
     - -17.9 (``dn_hit_copy`` to ``dn_res_path``)
     - 45 to 75, a level in each tree
     - about -63 to -93
   * - configuration engine: the merge of 20 banks where there were 14
     - engine
     - better than -3.4 (not among the five worst endpoints)
     - 15 to 25, one level
     - no worse than about -18 to -28
   * - walk: the parent read from 40 entries where there were 28
     - walk
     - -7.9 (``fetch_bridge`` to ``w1_parent``)
     - 15 to 25, one level
     - about -23 to -33

Release 1.0's placement reported a worst slack of -17.9 ps and a TNS of -62.4 ps. After the repair of its clock tree
stage the worst paths included the engine's paths from ``cfg_dword`` into ``old_q`` and ``merged_q`` (+23.8 ps) and
the compare's child lookup from ``cmp_bus`` into ``dn_child_match_q`` (+25.0 ps), and after routing the downstream
compare from ``cmp_addr`` into ``dn_hit_copy`` (+41.9 ps, the router's extraction). Placement in this flow does no
setup repair. Release 1.0 went from -17.9 ps at placement to +52.5 ps of setup at sign-off, and release 2.0 from -94.3
ps at placement (its run C1, at 769.2 ps) to +41.0 ps with 2% SLVT cells, so placed figures of the size expected here
have been closed in the layout before. The derivative's placement report by class is read first, and its runs under
runs/ record it.

The RTL is changed only where a placed or routed timing report shows a path class that the layout cannot close,
with those paths as the reason. The change is then a patch of the derivative's own in derivative/, applied to the
copy after the patches of ``eco/`` and the ``BRIDGES`` setting, proved and tested as the patch of release 1.1 was, and
the released builds do not change. Resolve has a change that costs no cycle. Its winner is registered one-hot at stage
5, and the winner's path and bus offset are selected in stage 6, which uses them only for the rewrite and the source
check, so one tree leaves stage 5.

Every added stage counts against both the 9-cycle latency (7 cycles now) and the 48-cycle hold (46 planned), so at
most two fit (design review, D-4).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - latency
     - hold
     - note
   * - none
     - 7
     - 46
     -
   * - resolve's winner one-hot at stage 5, path and bus offset selected in stage 6
     - 7
     - 46
     - no added cycle
   * - compare in two stages
     - +1
     - +1
     -
   * - resolve in two stages
     - +1
     - +1
     -
   * - walk's parent read in two stages
     - +0
     - +1
     - bypass from the bridges visited one and two cycles before
   * - bound
     - 9
     - 48
     -

Splitting compare, resolve and the walk together keeps the latency at 9 cycles but makes the hold 49. A walk whose
parent read takes two stages needs a bypass from the bridge visited two cycles before as well as from the one before,
since either may be the parent of the bridge being read.

IR drop at 46.8 mW of macro power
---------------------------------

On VDD and VSS the specified macro power is 28 x 1.5 + 4 x 1.2 = 46.8 mW, against 37.8 mW in release 1.0 (24% more).
The PLL pair keeps its 2.5 mW on its own nets. Sign-off adds the specified figures to the power that the SRAMs'
Liberty views give (Power grid), so the grid carries about 162 mW of SRAM power where release 1.0's carried 134 mW,
and the block draws about 200 mW in all (estimates, with release 1.0's cell power scaled by the cell count).

Release 1.0's worst VSS drop stood beside the downstream register-file pair, up to 17 um of M8 from the nearest VSS
column, and its worst VDD drop beside the upstream pair. The review scaled the VSS figure by the 8% rise in current
density that the planned outline of about 45,700 um2 gave (design review, D-1). On the fixed outline the die and the
macro power both grow by 24%, so their mean density is that of release 1.0, but the worst drop arises locally beside a
register-file pair and is not bounded by the mean. The review's figure stays the case planned against.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - case
     - VDD
     - VSS
     - source
   * - release 1.0 at 1.2 GHz, downstream pair at the west end
     - 1.44%
     - 1.90%
     - sign-off
   * - the same grid and placement with 8% more current density
     - about 1.53%
     - about 1.96%
     - estimate
   * - release 2.0 at 1.3 GHz, downstream pair centred on x = 21.41 um
     - 1.51%
     - 1.56%
     - sign-off
   * - release 3.0 target
     - at most 1.8%
     - at most 1.8%
     -

Release 2.0's VDD figure stood beside the upstream pair, which it left in the east corner because a trial that moved
the east row overflowed global routing beside the first remap pair. The derivative centres both pairs (see Floorplan),
and its congestion map at global route shows whether the remap banks, closed up to the upstream pair, leave their
channels enough room.

Each of VDD, VSS, ``VDD_PLL`` and ``VSS_PLL`` is planned under 1.8%, so that 10% of the 2% limit is kept in hand, and
the project's IR report (``scripts/pll_ir_report.py --nets VDD VSS VDD_PLL VSS_PLL --limit 1.8``) holds each net to
that on the sign-off logs of the derivative's routed database. The grid keeps the release 1.0 structure on the 40 um
bump grid. The M9 straps, which are the abstract's power pins, stay on the bump columns. If the first routed IR
figures leave a net less than 10% of the limit, the grid below M9 is strengthened before closure, in the order that
release 2.0 set out (M8, then M5 over the register files, then M6, with their via arrays). The PLL pair's grid moves
with the macro and is otherwise unchanged, so its drops are expected near release 1.0's 0.19% and 0.23% (estimate).

Insertion delay
---------------

The clock tree keeps the structure and budget of Clock tree, 350 ps planned against the limit of 380 ps from the PLL
output. The trunk runs about 10 um further each way on the larger die, about 5 ps at SS, so the insertion is expected
near 340 ps with the late derate, against 331.9 ps in release 1.0 and 379.1 ps in release 1.1 (estimate). The tree
below the taps clocks 24% more registers.

Scan chains
-----------

The 28,015 registers of the first synthesis go into the same 16 chains, about 1,750 flops each, which shift in
about 17.5 us at 100 MHz. Release 1.0's longest chain held 1,409 flops. The rules of Scan and test apply unchanged.
The chains follow the derivative's placement, so the hand-off carries its own chain list, and test patterns are
generated for it.

Layout results
--------------

No path class needed an RTL change. After the tree step's repair the placed design met setup by 21.5 ps. On the
final layout, with the flow's constraints on sign-off's extraction, the worst endpoint is a west input into the down
buffer's input register (+6.2 ps), and none of the four expected classes is among the five worst endpoints, which
end at +25.0 ps. Four settings of the derivative's own close it:

- The ECO stage's hold repair keeps setup (``hold_keeps_setup``). Free to break setup, it padded the stem that
  carries ``dn_rx_valid`` to the up buffers' input register and to the clock-gate enables of their write side,
  and left the register 8.7 ps short.
- The block clock's buffers and inverters take SLVT in the ECO stage (``clock_slvt``, 874 cells). Without the swap,
  the larger die's branches and the extra registers put the tree at 399.0 ps with the late derate (measured on an
  earlier layout, not on this one). With the swap the latest arrival is 338.9 ps.
- The ECO stage reads its constraints after the routed wires (``eco_reference_on_wires``), so that each port budget
  counts from the reference pin at the mean clock arrival that sign-off chooses on the wires. Chosen on cell delays
  alone, the pin of ``clk_scan`` lay 21 ps away, and the register port's inputs left the repair 16.2 ps short of
  hold in shift mode at SS (runs/register_access_stream.rst).
- The second global route, after the route stage's repair, takes M7 without the flow's capacity adjustment of 0.10
  (``m7_adjustment``). With it, the route left one gcell on M7 one track over near the die's centre, although M7 is
  under 20% used.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - release 3.0
   * - setup at SS / TT / FF (ps)
     - at least 0
     - +20.4 / +151.3 / +215.3
   * - hold at SS / TT / FF (ps)
     - at least 0
     - +37.2 / +23.2 / +8.2 (shift mode +8.1 / +19.0 / +8.2)
   * - insertion from the PLL output, late derate (ps)
     - at most 380
     - 338.9
   * - port skew (ps)
     - at most 41.7
     - 26.1
   * - IR drop VDD / VSS / VDD_PLL / VSS_PLL
     - 2%, planned 1.8%
     - 1.19% / 1.45% / 0.19% / 0.23%
   * - SLVT share
     - at most 32%
     - 0.7%
   * - power with the workload (mW)
     -
     - 199.6
   * - utilization after placement and repair
     -
     - 72.0%

The insertion, SLVT and utilization figures come from the derivative's own checks and layout reports, and the others
from its sign-off run with ``--record`` (``SIGNOFF PASS``), on the layout that the tree builds from commit a0836a0
on (final DEF checksum 1b02120fa9a8). The utilization is that of the ECO stage's last placement. With the flow's
constraints on sign-off's extraction the same layout reads +6.2 ps of setup and +8.2 ps of hold.

Resources
---------

The first synthesis already holds 102,808 cells, 27% more than release 1.1, before scan, the clock tree and repair. A
sign-off run of release 2.0 held up to 30 GB with its timing sessions, so the derivative's sign-off runs alone, and
``make signoff`` runs the four sign-off runs one after the other.
