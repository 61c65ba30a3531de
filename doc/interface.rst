======================
Stirling-VSE interface
======================

Stirling-VSE sits between the host-side PCIe adapter on its west edge and the router's downstream adapters and
internal PCIe controllers on its east edge. TLPs from the host enter on the west and leave on the east with a 4-bit
path ID, and TLPs from the devices enter on the east with their path ID and leave on the west. Both streams carry
one 128-bit flit a cycle on the block clock, which the block forwards to each neighbour. Firmware programs the block
through an asynchronous register port on the north edge, where the 16 path-loss lines also enter. The PLL reference
and supply come in on the south edge.

This document specifies what is seen at the ports and in the registers. The structure behind it is in the
specification (Stirling-VSE specification).

Ports
=====

For an input the budget is the latest arrival after the rising edge of its clock at the block's pins. For an output
it is the time that the receiver needs before the next rising edge, so the block must deliver the output that much
before it. All stream and path-loss ports are sampled and launched on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 7 11 9 44

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - meaning
   * - ``up_rx_valid``
     - in
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - a flit from the host is on ``up_rx_*``
   * - ``up_rx_sop``
     - in
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - first flit of a TLP
   * - ``up_rx_eop``
     - in
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - last flit of a TLP
   * - ``up_rx_data``
     - in
     - 128
     - west
     - ``clk_west``
     - 333 ps
     - flit
   * - ``up_rx_credit``
     - out
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - one credit returned in each cycle in which it is high
   * - ``up_rx_ready``
     - out
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - the downstream direction is out of reset
   * - ``up_tx_valid``
     - out
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - a flit to the host is on ``up_tx_*``
   * - ``up_tx_sop``
     - out
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - first flit of a TLP
   * - ``up_tx_eop``
     - out
     - 1
     - west
     - ``clk_west``
     - 333 ps
     - last flit of a TLP
   * - ``up_tx_data``
     - out
     - 128
     - west
     - ``clk_west``
     - 333 ps
     - flit
   * - ``clk_west``
     - out
     - 1
     - west
     -
     -
     - block clock for the host-side adapter's interface registers
   * - ``dn_rx_valid``
     - in
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - a flit from a device is on ``dn_rx_*``
   * - ``dn_rx_sop``
     - in
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - first flit of a TLP
   * - ``dn_rx_eop``
     - in
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - last flit of a TLP
   * - ``dn_rx_path``
     - in
     - 4
     - east
     - ``clk_east``
     - 417 ps
     - tunnel path of the flit, the same for every flit of a TLP
   * - ``dn_rx_data``
     - in
     - 128
     - east
     - ``clk_east``
     - 417 ps
     - flit
   * - ``dn_rx_credit``
     - out
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - one credit returned in each cycle in which it is high
   * - ``dn_rx_ready``
     - out
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - the upstream direction is out of reset
   * - ``dn_tx_valid``
     - out
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - a flit to a device is on ``dn_tx_*``
   * - ``dn_tx_sop``
     - out
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - first flit of a TLP
   * - ``dn_tx_eop``
     - out
     - 1
     - east
     - ``clk_east``
     - 417 ps
     - last flit of a TLP
   * - ``dn_tx_path``
     - out
     - 4
     - east
     - ``clk_east``
     - 417 ps
     - tunnel path of the TLP
   * - ``dn_tx_data``
     - out
     - 128
     - east
     - ``clk_east``
     - 417 ps
     - flit
   * - ``clk_east``
     - out
     - 1
     - east
     -
     -
     - block clock for the downstream neighbour's interface registers
   * - ``clk_reg``
     - in
     - 1
     - north
     -
     -
     - register port clock, 200 MHz, asynchronous to the others
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - none
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - north
     - ``clk_reg``
     - 2.25 ns
     - access request, level
   * - ``reg_write``
     - in
     - 1
     - north
     - ``clk_reg``
     - 2.25 ns
     - the access is a write
   * - ``reg_addr``
     - in
     - 16
     - north
     - ``clk_reg``
     - 2.25 ns
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``clk_reg``
     - 2.25 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``clk_reg``
     - 2.25 ns
     - access answered, level
   * - ``reg_error``
     - out
     - 1
     - north
     - ``clk_reg``
     - 2.25 ns
     - the access failed, valid while ``reg_ack`` is high
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``clk_reg``
     - 2.25 ns
     - read data, valid while ``reg_ack`` is high
   * - ``path_lost``
     - in
     - 16
     - north
     - ``clk_east``
     - 375 ps
     - bit ``p`` is high while tunnel path ``p`` is lost
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - async
     - block reset, active low
   * - ``test_mode``
     - in
     - 1
     - north
     - none
     - static
     - test-clock muxes to ``clk_scan``, PLL disabled, resets from the pins
   * - ``scan_en``
     - in
     - 1
     - north
     - none
     - static
     - scan shift, and the clock gates' test enable
   * - ``clk_scan``
     - in
     - 1
     - north
     -
     -
     - scan clock, 100 MHz, in place of all three functional clocks
   * - ``scan_in``
     - in
     - 16
     - north
     - ``clk_scan``
     - 2 ns
     - scan chain inputs, shift mode
   * - ``scan_out``
     - out
     - 16
     - north
     - ``clk_scan``
     - 2 ns
     - scan chain outputs, shift mode
   * - ``clk_ref``
     - in
     - 1
     - south
     -
     -
     - 100 MHz PLL reference and monitor reference
   * - ``VDD_PLL``, ``VSS_PLL``
     - supply
     -
     - M9 over the PLL
     -
     -
     - PLL supply pair, from its own bumps

``scan_en`` and ``test_mode`` are low in functional mode and high in shift mode. ``path_lost`` is driven from the
router's registers on ``clk_east``, and its budget counts from ``clk_east`` at the block's pin.

Flits and TLP fields
====================

A flit is 128 bits, and dword ``k`` of a flit is ``data[32*k+31:32*k]``, with DW0 in bits 31:0. Header dwords follow
the PCIe figures with byte 0 in bits 31:24 of the dword. Payload dwords carry register values with bit 0 in bit 0.

A TLP starts with a flit that has ``sop`` and ends with one that has ``eop``, and a one-flit TLP has both. The
header starts in DW0 of the first flit. A 3DW header leaves its first payload dword in DW3 of the first flit, and a
4DW header's payload starts in DW0 of the second flit. A configuration write, a completion with one dword of data, a
UR completion and an MSI with a 32-bit address are therefore one flit, and an MSI with a 64-bit address is two. Bits
of a flit that the TLP does not use are ignored on input and zero in TLPs that the block builds.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - dword
     - bits
     - field
   * - DW0, every TLP
     - 31:29, 28:24
     - fmt, type
   * -
     - 22:20, 18, 13:12
     - TC, attr[2], attr[1:0]
   * -
     - 9:0
     - length in dwords
   * - DW1, requests and messages
     - 31:16
     - requester ID (bus 31:24, device 23:19, function 18:16)
   * -
     - 15:8, 7:4, 3:0
     - tag, last BE, first BE
   * - DW2, configuration
     - 31:24, 23:19, 18:16
     - bus, device, function
   * -
     - 11:8, 7:2
     - extended register, register (dword index ``{DW2[11:8], DW2[7:2]}``)
   * - DW3, configuration
     - 31:0
     - write data
   * - DW2, DW3, memory
     - 3DW (fmt[0] = 0)
     - address[31:2] in DW2[31:2]
   * -
     - 4DW (fmt[0] = 1)
     - address[63:32] in DW2, address[31:2] in DW3[31:2]
   * - DW2, I/O
     - 31:2
     - address[31:2]
   * - DW2, message routed by ID
     - 31:24
     - target bus
   * - DW1, completions
     - 31:16
     - completer ID (bus 31:24)
   * -
     - 15:13, 12, 11:0
     - status (000 SC, 001 UR), BCM, byte count
   * - DW2, completions
     - 31:16, 15:8, 6:0
     - requester ID (bus 31:24), tag, lower address

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - kind
     - type[4:0]
     - note
   * - memory request
     - 0000x
     - read when fmt[1] is 0, write when it is 1
   * - I/O request
     - 00010
     -
   * - configuration request
     - 0010x
     - Type 0 when type[0] is 0, Type 1 when it is 1
   * - completion
     - 0101x
     -
   * - message
     - 10xxx
     - routing in type[2:0], 010 routed by ID
   * - atomic operations
     - 01100, 01101, 01110
     - with fmt[1] set

Memory reads, locked reads, I/O requests, configuration requests and atomic operations are non-posted and expect a
completion. Memory writes and messages are posted.

Credits, ready and latency
==========================

Each input has its own credit count, kept by the sender. A sender starts with no credits and spends one for each
flit. Once the core is out of reset the block returns 128 credits, and then one for each flit that leaves its stall
buffer or passes it by. Each credit is a cycle with ``*_rx_credit`` high, so the first 128 take 128 cycles. A flit
sent without a credit is a sender error, and what the block then does is undefined. ``*_rx_ready`` is high while the
core is out of reset, and a sender clears its credit count while it is low. Flits may be sent back to back, and a
TLP may have idle cycles between its flits.

The outputs carry no back pressure, because the router's credit loop is sized to the fixed latency. Each output
direction sends at most one flit a cycle, and sustains one flit a cycle, header or data, whatever the bridge count.

A flit that is sampled on an input at rising edge ``t`` while its stall buffer is empty and no hold is active is
launched on the opposite output at edge ``t + 6`` and sampled there by the neighbour at edge ``t + 7``. The
edge-to-edge latency is therefore 7 cycles, against the specified bound of 9. Data flits follow their header with
the same delay. A flit that meets a non-empty buffer or a hold waits there, and the flits of one direction always
leave in the order in which they came in, with injected TLPs placed between them (see Requests that meet).

Forwarded clocks
================

``clk_west`` and ``clk_east`` carry the block clock ``clk`` out beside the stream pins. The neighbours' interface
registers, the path-loss drivers included, run on them, and all stream and path-loss budgets are taken against them
at the block's pins. In shift mode they carry ``clk_scan``.

The forwarded clocks stop while the PLL is disabled, and they start again when it runs. The ready outputs are low
when the clocks start and stay low for at least two cycles, so a neighbour must take a stop of its forwarded clock
as the end of its credits, and start again only from a new run of credit pulses.

Routing
=======

The block holds ``BRIDGES`` virtual PCI-to-PCI bridges. Bridge 0 is the upstream port, whose secondary bus is the
internal bus of the virtual switch. Each bridge has programmed windows and bus numbers in its configuration space
(see Configuration space) and a topology entry written by firmware (see Register map). Each window has an effective
copy clipped to its parent's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - term
     - meaning
   * - active
     - the topology entry's active bit is set
   * - parent, device, path
     - the topology entry's fields
   * - child of ``b``
     - an active bridge ``c`` with ``c != b`` and parent ``b``
   * - leaf
     - an active bridge without children
   * - effective window
     - ``max(base, parent's effective base)`` to ``min(limit, parent's effective limit)``, empty when the window's
       effective enable is clear (I/O enable for I/O, memory enable for memory and prefetchable), the bridge is
       inactive, its parent was not visited before it in the last walk, or the base exceeds the limit. Bridge 0
       has no parent, so its effective windows are its programmed ones.
   * - effective enables
     - the bridge's I/O enable, memory enable and bus master, each set only when the parent's effective one is set
       as well (bridge 0 its own)
   * - memory hit
     - ``eff_pref_base <= addr[63:20] <= eff_pref_limit``, or ``addr[63:32] == 0`` and
       ``eff_mem_base <= addr[31:20] <= eff_mem_limit``
   * - I/O hit
     - ``eff_io_base <= addr[31:12] <= eff_io_limit``
   * - bus hit
     - active and ``secondary <= bus <= subordinate`` (bus ranges are not clipped)
   * - winner
     - among the bridges that hit, those with no child that also hits, and of these the lowest index

Downstream, every TLP from the west is decided by its header. A request that gets a UR is dropped, and its UR
completion (see TLPs built by the block) goes to the host. A TLP that is dropped without a UR is counted in the
downstream drop counter.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - TLP
     - condition
     - outcome
   * - Type 0 configuration
     - function 0 (any bus)
     - served by the engine as bridge 0
   * -
     - function other than 0
     - UR
   * - Type 1 configuration
     - bus is the secondary bus of the winner, and the winner is bridge 0 or has children
     - served by the engine as the child with that device number, or UR if the function is not 0 or no child
       whose parent's secondary bus is that bus has that device number
   * -
     - winner is a leaf other than bridge 0 and bus is its secondary bus
     - converted to Type 0 (type[0] cleared) with bus = the local secondary bus of the winner's path, forwarded
   * -
     - winner is a leaf and bus is below its secondary bus
     - forwarded as Type 1 with the bus translated
   * -
     - no bus hit, or a winner that has children and another bus
     - UR
   * - memory, atomic or I/O request
     - winner is a leaf
     - forwarded to the winner's path
   * -
     - no hit, or a winner that has children
     - UR if non-posted, else dropped
   * - completion
     - bus hit on the requester bus (DW2[31:24]), winner is a leaf
     - forwarded with that bus translated
   * -
     - otherwise
     - dropped
   * - message routed by ID
     - bus hit on the target bus (DW2[31:24]), winner is a leaf
     - forwarded with that bus translated
   * -
     - otherwise
     - dropped
   * - other message
     -
     - dropped

A Type 0 configuration write to bridge 0 also sets bridge 0's bus number (``BUS0``) from DW2[31:24], and the
completion of that write carries the new ``BUS0`` in its completer ID. A TLP that would be forwarded to a leaf whose
link is down (see Hot-plug) is dropped instead, with a UR if it is non-posted. Bridge 0 has no link, and as a leaf
it is taken as down while its path is down. A forwarded TLP leaves with ``dn_tx_path`` set to the winner's path and
only the bus field named above changed. The payload is never changed.

Link Disable is read with the resolved bridge, in stage 5 of the downstream pipeline (Stirling-VSE specification,
Pipelines), and the path state when the header is decided, in stage 6. The data flits follow that decision. A TLP
that waits in the stall buffer is resolved only after it leaves it, so one that waits while Link Disable is set and
leaves after it has been cleared is forwarded. The configuration engine writes Link Disable only while the downstream
head is held and every header issued before the hold has been decided. A host configuration write holds the head
from its issue until the engine has finished it (see Requests that meet), and a register-port access waits for the
hold as described under Register map. Every header that the head issued before the write therefore takes the old
value and every later one the new value, so the TLPs that the host sends behind its own write are decided on the new
value even before the write's completion arrives. The engine queues that completion in the cycle in which the new
value takes effect. Which TLPs leave the head before a register-port write is free. Upstream, a TLP whose source is a
leaf with Link Disable set fails the source check (see below), so no TLP from a disabled device reaches the host.

Bus translation downstream takes the winner's path ``p`` and the global bus ``g`` from the header.

#. If ``g`` equals ``path_secondary[p]`` (the global secondary bus of the leaf on path ``p``, 0 after a core
   reset), the local bus is ``local_secondary[p]``.
#. Otherwise, if the reverse table holds a valid entry for ``g``, the local bus is that entry's.
#. Otherwise the bus passes unchanged.

Upstream, every TLP from the east names its source by the bus of DW1[31:24] (the requester bus of requests and
messages, the completer bus of completions), a local bus ``L`` on path ``p`` = ``dn_rx_path``. The global bus is the
remap entry of (``p``, ``L``) when that entry is valid, ``path_secondary[p]`` when ``L`` equals
``local_secondary[p]``, and ``L`` otherwise. The source is the winner of a bus hit on the global bus.

A TLP passes when a source exists, its path equals ``p`` and, from release 1.1 on, it is not a leaf with Link
Disable set (see Hot-plug). A memory, atomic or I/O request must also fall outside the
source's own effective windows of its space, and the source's effective bus master enable must be set. A
configuration request from the east never passes. A passing TLP leaves on the west with DW1[31:24] replaced by the
global bus, and upstream requests that hit another bridge's window also go to the host, as Access Control Services
P2P Request Redirect does. A failing TLP is dropped. A failing non-posted request is answered with a UR completion
to the device on path ``p``, or counted as a lost UR without a completion when the downstream inject queue is full.
Every failing TLP, answered or not, is counted in the upstream drop counter.

TLPs built by the block
=======================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - TLP
     - fields
   * - UR to the host
     - DW0 fmt 000, type 01010, TC and attr of the request, length 0. DW1 completer ID ``{BUS0, 5'd0, 3'd0}``,
       status 001, BCM 0, byte count 4. DW2 requester ID and tag of the request, lower address 0. DW3 zero.
   * - UR to a device
     - the same with completer ID 0, on the request's path
   * - configuration read completion
     - DW0 fmt 010, type 01010, TC and attr of the request, length 1. DW1 completer ID, status 000, BCM 0, byte
       count 4. DW2 requester ID and tag of the request, lower address 0. DW3 the data.
   * - configuration write completion
     - as the read completion with fmt 000, length 0 and DW3 zero
   * - MSI, 32-bit address
     - DW0 fmt 010, type 00000, TC 0, attr 0, length 1. DW1 requester ID = the bridge's completer ID, tag 0, last BE
       0000, first BE 1111. DW2 address[31:2] from dword 0x54. DW3 ``{16'd0, message data}`` from dword 0x5C.
   * - MSI, 64-bit address
     - DW0 fmt 011, DW1 as above, DW2 dword 0x58, DW3 dword 0x54 with bits 1:0 zero. Second flit DW0
       ``{16'd0, message data}``, the rest zero.

The completer ID of bridge 0 is ``{BUS0, 5'd0, 3'd0}`` and that of any other bridge ``b`` is ``{secondary bus of
parent(b), device(b), 3'd0}``. An MSI uses the 64-bit form when dword 0x58 is not zero. Completions and URs to the
host, and MSIs, leave on the west. URs to a device leave on the east.

Configuration space
===================

Each bridge has 128 dwords of configuration space (byte offsets 0x000 to 0x1FC) in SRAM. A request to a dword of 128
or above reads zero, and a write there is ignored, with a normal completion. The whole space reads zero after every
core reset, and firmware writes the identity, class, capabilities and any other value that the host should read
through the register port. Only the dwords below have a meaning to the block.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - offset
     - contents
   * - 0x00, 0x08
     - vendor and device ID, class, written by firmware only (host writes are ignored)
   * - 0x04
     - command, bit 0 I/O enable, bit 1 memory enable, bit 2 bus master
   * - 0x18
     - primary bus [7:0], secondary bus [15:8], subordinate bus [23:16]
   * - 0x1C
     - I/O base [7:4] and I/O limit [15:12], which are address bits 15:12
   * - 0x20
     - memory base [15:4] and memory limit [31:20], which are address bits 31:20
   * - 0x24
     - prefetchable base [15:4] and limit [31:20], address bits 31:20
   * - 0x28, 0x2C
     - prefetchable base and limit, address bits 63:32
   * - 0x30
     - I/O base [15:0] and I/O limit [31:16], address bits 31:16
   * - 0x50
     - MSI capability, bit 16 MSI enable
   * - 0x54, 0x58, 0x5C
     - MSI address low, address high, message data [15:0]
   * - 0x70
     - link control bit 4 Link Disable (kept in flops for the routing and the hot-plug unit as well), link
       status bit 29 Data Link Layer Link Active (read from the hot-plug unit)
   * - 0x78
     - slot control bits 3 (presence detect changed enable), 5 (hot-plug interrupt enable), 12 (DLL state changed
       enable), slot status bits 19 (presence detect changed), 22 (presence detect state), 24 (DLL state changed),
       the status bits read from the hot-plug unit

The dwords 0x04 and 0x18 to 0x30 are the window dwords. Their window fields are the bits that the table above names
for them, and the block keeps a copy of these fields in flops. The SRAM holds every dword whole and is the old value
of every write. A host write replaces the bytes selected by its first byte enables and keeps the others as the SRAM
holds them, writes the result to the SRAM and, for a window dword, writes its window fields to the flops. Bits of a
window dword outside its fields (command bits 31:3, for example) are therefore stored and read back like any other
SRAM bit and do not affect routing. Both copies of the fields are zero after a core reset and every write reaches
both, so the flops always equal the fields in the SRAM. A window dword write that changes a window field starts a
walk, which holds both streams (see Window walk), and one that changes only other bits starts none. A write that
enables the secondary-bus byte of a leaf bridge other than bridge 0 also copies the new secondary bus into
``path_secondary`` of the bridge's path in the same hold. Reads return the SRAM data with the hot-plug bits of 0x70
and 0x78 taken from the hot-plug unit. A write of 1 to bit 19 or 24 of 0x78 clears that bit, and the enables of 0x78
and the MSI enable of 0x50 are also kept in flops for the hot-plug unit.

Register-port accesses to the configuration space write all 32 bits, dwords 0x00 and 0x08 included, take the same
window and walk rules, and read what the host reads.

Window walk
===========

A walk recomputes every bridge's effective windows in the visiting order (``ORDER`` registers). It takes the entries
in order, one a cycle. Bridge 0 gets its programmed windows and enables (none while it is inactive), an inactive
bridge gets empty ones, and any other bridge gets its programmed windows clipped to its parent's effective ones if
the parent was visited earlier in this walk. Otherwise it gets empty windows and the sticky order error
(``WALK_STATUS[0]``) is set. A bridge that no entry names keeps empty windows. An entry of ``BRIDGES`` or more
names no bridge and is skipped without an order error.

A walk starts after a window dword write that changes a window field and after a ``TOPOLOGY`` write that changes the
topology. An ``ORDER`` write does not start a walk, so firmware writes the order before the topology entries that
need it.

A host configuration write holds both heads while it is served, whether or not it changes a window. The hold, from
the cycle after the write leaves the downstream head until that head may issue again, lasts at most ``BRIDGES + 8``
cycles (the specification plans ``BRIDGES + 6``). A host configuration read holds the downstream head for 7 cycles,
or up to 12 when a hot-plug MSI starts in the engine ahead of it, until the engine has finished it, which is within
the same bound. A TLP that enters right behind the write is delayed by the hold, which is how the testbench measures
it at the ports. Every TLP is routed either entirely before the walk or entirely after it.

Hot-plug
========

``path_lost[p]`` is sampled on every rising edge of ``clk``. While it is high, path ``p`` is down. Every active leaf
bridge other than bridge 0 has a slot on its path and a link. Its link is down while its path is down or its Link
Disable bit (bit 4 of dword 0x70) is set, and up otherwise. Link Disable has this effect from release 1.1 on, and
release 1.0 only stores it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bit
     - Behaviour on a leaf bridge other than bridge 0
   * - presence detect state (0x78 bit 22)
     - the inverse of the sampled ``path_lost[p]`` of the bridge's path. Link Disable does not change it, because the
       device stays present.
   * - presence detect changed (0x78 bit 19)
     - set by each change of the sampled ``path_lost[p]``
   * - Data Link Layer Link Active (0x70 bit 29)
     - 1 while the link is up
   * - DLL state changed (0x78 bit 24)
     - set one cycle after the link state changes

A change is judged through the bridge's current path. A change of the sampled ``path_lost[p]`` changes the link of
the bridges of path ``p`` whose Link Disable is clear, and a change of Link Disable changes the link of its bridge if
the bridge's path is up. A topology write that makes a bridge a leaf or gives it another path therefore changes the
state bits that it reads at once and sets neither changed bit, as for presence. When a path change and a Link Disable
write change one bridge's link state in the same cycle, DLL state changed is set once, and when they cancel (the path
comes up as Link Disable is set, or is lost as it is cleared) the link stays down and the bit is not set. A write of 1
clears either changed bit, from the host or the register port. Other bridges read all these bits as stored in
their configuration space. The hot-plug unit keeps its own bits of such a bridge meanwhile, and the bridge reads
them again once it is a leaf.

Link Disable of bridge 0 and of a bridge with children is stored only. Such a bridge is an upstream port or a
downstream port with a chained switch below it, whose own leaves carry the traffic, so software that takes that part
of the hierarchy down sets Link Disable on those leaves. This departs from the PCI Express Base Specification, under
which the whole hierarchy below a disabled link goes down.

Link Disable takes effect in the cycle after the configuration engine writes dword 0x70, from a host request or the
register port. It is written only when the write enables byte 0, and it is clear after a core reset, like the SRAM
copy that the read returns. A host write whose flit is sampled at edge ``t``, while the stall buffer is empty, no
hold is active and the engine is idle, takes effect at edge ``t + 7``. A change of ``path_lost[p]`` sampled at that
same edge meets it in one cycle. A register-port write of dword 0x70 writes Link Disable too, so firmware writes that
dword only while the bridge is inactive, and writes it whenever it activates a bridge again for another device, which
clears a Link Disable left from the bridge's last use. The block does not reset the device behind a disabled link.
Firmware that must reset it, or take its path down, reads Link Disable in dword 0x70 through the register port.

A bridge sends one MSI each time its interrupt condition rises, as a hot-plug capable PCIe port does. The condition
is MSI enable and hot-plug interrupt enable set, with presence detect changed and its enable set or DLL state changed
and its enable set. A path change that finds an enabled status bit still set therefore sends no new MSI. A request
not yet sent stays one request, and the lowest bridge index is served first. The MSI waits while the upstream inject
queue has no room for it beyond the entries kept for the downstream head, and is sent once there is. It also waits
while a host configuration write is between the downstream head and its release, so that the write's hold stays
within ``BRIDGES + 8`` cycles, and starts in the first idle cycle of the engine after that release.

Register port
=============

The register port uses a four-phase level handshake on ``clk_reg``.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
#. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` stable.
#. The master lowers ``reg_req``, and keeps it low until ``reg_ack`` is low.
#. The block lowers ``reg_ack``.

Addresses below 0x0100 are served in the ``clk_reg`` domain. Core addresses (0x0100 and above) cross to the block
clock. While ``PLL_STATUS[2]`` or ``PLL_STATUS[0]`` reads 0, a core address is answered with ``reg_error``, and
``reg_ack`` rises at the ``clk_reg`` edge that samples the request. An unmapped address is answered with
``reg_error``, as is an address that is not a multiple of 4, and a write to a read-only register is ignored without
an error.

The PLL settings (``PLL_CTRL`` and ``PLL_STATUS``) are in reset while ``rst_n`` is low and for two ``clk_reg`` cycles
after it rises. A local access that arrives in that time waits until they leave reset and then takes effect. One
that is still waiting after 64 ``clk_reg`` cycles is answered with ``reg_error`` and does nothing, so firmware must
repeat a ``PLL_CTRL`` write that was refused during a longer reset. A local access that meets the assertion of
``rst_n`` either takes effect before the reset or is answered with ``reg_error``. A local access answered without
``reg_error`` has therefore always taken effect.

A watchdog of 64 ``clk_reg`` cycles (320 ns) ends any core access with ``reg_error``. It is longer than the longest
core access at divider 12, which waits for a TLP with 4 KB of payload (257 flits) to pass the heads, then for the
two-cycle drain and a walk, about 305 block cycles or 260 ns at 40 bridges, plus about 20 ns for the crossings. Idle
cycles between the flits of a TLP in either head lengthen that wait, and the access can then end by the watchdog. A
write that ended by the watchdog may still be done once, and the core's late answer is never taken for a later
access.

Register map
============

Registers are 32 bits at byte addresses. Bits not listed read zero and are ignored on write. Access types are RW
(read and write), RO (read only), W1C (write 1 to clear) and WC (any write clears).

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 26 7 10 15

   * - address
     - name
     - domain
     - field
     - access
     - reset
     - note
   * - 0x0000
     - ``PLL_CTRL``
     - ``clk_reg``
     - [0] enable
     - RW
     - 0
     - reads back as written, and the PLL sees it low in ``test_mode``
   * -
     -
     -
     - [13:8] divider
     - RW
     - 12
     - written only by a write that finds the enable clear
   * - 0x0004
     - ``PLL_STATUS``
     - ``clk_reg``
     - [0] lock, synchronized
     - RO
     - 0
     -
   * -
     -
     -
     - [1] lock lost
     - W1C
     - 0
     - set when lock falls while enabled
   * -
     -
     -
     - [2] core ready
     - RO
     - 0
     - core out of reset, synchronized
   * - 0x0100
     - ``ID``
     - ``clk``
     - [31:16] 0x5653, [7:0] ``BRIDGES``
     - RO
     - 0x5653, ``BRIDGES``
     -
   * - 0x0110
     - ``DN_UR``
     - ``clk``
     - [15:0] URs for downstream requests
     - WC
     - 0
     - saturating
   * - 0x0114
     - ``UP_UR``
     - ``clk``
     - [15:0] URs sent for upstream requests
     - WC
     - 0
     - saturating
   * - 0x0118
     - ``UP_UR_LOST``
     - ``clk``
     - [15:0] upstream URs lost to a full queue
     - WC
     - 0
     - saturating
   * - 0x011C
     - ``DN_DROP``
     - ``clk``
     - [15:0] downstream TLPs dropped without a UR
     - WC
     - 0
     - saturating
   * - 0x0120
     - ``UP_DROP``
     - ``clk``
     - [15:0] upstream TLPs that failed their checks
     - WC
     - 0
     - saturating
   * - 0x0140
     - ``MON_STATUS``
     - ``clk``
     - [0] deviation in the last measurement
     - RO
     - 0
     -
   * -
     -
     -
     - [1] deviation seen
     - W1C
     - 0
     -
   * -
     -
     -
     - [2] a measurement has completed
     - RO
     - 0
     -
   * - 0x0144
     - ``MON_COUNT``
     - ``clk``
     - [15:0] block clock cycles in the last gate
     - RO
     - 0
     -
   * - 0x0148
     - ``MON_LIMIT``
     - ``clk``
     - [15:0] allowed deviation in cycles
     - RW
     - 24
     -
   * - 0x1000 + 4b
     - ``TOPOLOGY[b]``
     - engine
     - [0] active, [13:8] parent, [20:16] device, [27:24] path
     - RW
     - 0
     - ``b < BRIDGES``
   * - 0x1100 + 4i
     - ``ORDER[i]``
     - engine
     - [5:0] bridge visited in place ``i``
     - RW
     - ``i``
     - ``i < BRIDGES``
   * - 0x1200
     - ``WALK_STATUS``
     - engine
     - [0] order error
     - W1C
     - 0
     -
   * - 0x1300 + 4p
     - ``LOCAL_SECONDARY[p]``
     - engine
     - [7:0] local secondary bus of path ``p``
     - RW
     - 1
     - ``p < 16``
   * - 0x1400
     - ``BUS0``
     - engine
     - [7:0] bridge 0's bus number
     - RO
     - 0
     -
   * - 0x4000 + 0x400p + 4L
     - ``REMAP[p][L]``
     - engine
     - [8] valid, [7:0] global bus
     - RW
     - 0
     - cleared after every core reset
   * - 0x8000 + 0x200b + 4d
     - ``CONFIG[b][d]``
     - engine
     - configuration dword ``d`` of bridge ``b``
     - RW
     - 0
     - ``b < BRIDGES``, cleared after every core reset

Every access in the engine's range (0x1000 and above) takes the routing hold, waits until both heads have stopped
and two more cycles for the last header issued to pass resolve, and is then done at once, so a remap, topology or
window change never meets a TLP in flight. An access does not start while a host configuration write is between the
downstream head and the engine, and one that has raised its hold gives it up when such a write appears, so the
write goes first and its hold is not lengthened by the access. A write of a ``TOPOLOGY`` entry or of a window dword
waits for a host configuration read in the same way, so the read is answered from the topology and bus numbers on
which it was routed. From the cycle after an access reaches the engine until the engine takes it, the downstream
head starts no host configuration request, so an access waits at most for the one request already past the head,
and host configuration requests sent back to back never keep it past the longest core access. Addresses in the
engine's range beyond those listed answer ``reg_error``, as does every other unmapped address. A write to
``TOPOLOGY[b]`` that changes it, or to a window dword that changes a window field, starts a walk, whose end the
answer waits for. A ``REMAP`` write also updates the reverse table, clearing the reverse entry of the old mapping
when the old entry was valid and setting the new one when the new entry is valid.

Firmware writes the divider while the PLL is disabled, then sets the enable. A write that sets the enable and a new
divider at once takes both. After clearing the enable, firmware waits at least the PLL lock time before setting it
again (see Resets).

The frequency monitor measures in the background. A gate of exactly 1,024 ``clk_ref`` cycles is followed by 16
cycles without, so one measurement takes 1,040 reference cycles (10.4 us). ``MON_COUNT`` takes the number of block
clock cycles counted during the gate, and the deviation bit is set when ``|MON_COUNT - divider * 1024|`` exceeds
``MON_LIMIT``. At divider 12 the expected count is 12,288 and the reset limit of 24 is 0.2% of it, rounded down. An
offset of 0.1% gives about 12 and 0.3% about 37, and the count can be off by one or two cycles of the gate's
synchronization. After the core leaves reset, counting starts at the next rising edge of the gate, so ``MON_COUNT``
is the count of a whole gate and a measurement that a reset cut short is not reported.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a host configuration request and a register-port access to one bridge
     - served one after the other in the order in which they reach the engine, the host request first when both
       arrive in one cycle, whether the engine is idle or busy when they arrive. An access defers to a host write,
       and a topology or window write to a host read, that is between the head and the engine (Register map).
       Each write is a whole read, merge and write, and the one served last stands. Which one reaches the engine
       first is free while the host request is between the pins and the engine.
   * - a remap write and a lookup
     - the write is done under the routing hold with the pipelines empty, so every TLP is translated with the old
       entry in both directions or with the new one in both directions. TLPs that leave the heads before the hold
       see the old entry, those after it the new one.
   * - a path loss and a TLP in flight
     - for a header sampled at edge ``t`` that does not wait in the stall buffer, the decision takes
       ``path_lost[p]`` from one edge of ``t + 2`` to ``t + 5``. The TLP is dropped (with a UR if non-posted) when
       ``path_lost[p]`` is high at all of these edges and forwarded when it is low at all of them. Otherwise the
       outcome is free, but the TLP is forwarded whole or dropped whole. A header that waits ``k`` cycles in the
       buffer moves the window by ``k``. Upstream TLPs are not affected by path loss.
   * - a Link Disable write and a TLP to that leaf
     - a TLP that the head issued before the write is decided on the old value, and every later one on the new
       value (see Routing). Behind a host write that is every later TLP of the host stream. Around a register-port
       write the split is free, but the TLPs on the old value come first and each TLP is forwarded or dropped whole.
       An upstream TLP from the device behind that leaf is checked with the value in effect when its header is
       resolved, in stage 5. Which of the device's TLPs around the write pass is free, but those on the old value
       come first, and each is forwarded or dropped whole.
   * - a Link Disable write and a change of ``path_lost[p]`` on the leaf's path
     - both act on the link in the cycle in which each takes effect. In one cycle they make one change of the link,
       or none when they cancel (see Hot-plug).
   * - an injected TLP and forwarded traffic
     - injected TLPs leave between forwarded TLPs, never inside one. A UR or completion leaves after every TLP of its
       output direction whose first flit entered the block at or before the edge at which the request it answers
       was sampled, and an MSI after every one that entered at or before the path-loss change was sampled. Its
       place among later TLPs is free. Injected TLPs of one direction leave in the order in which they were queued.
   * - two writers into the upstream inject queue
     - a UR from the downstream pipeline and a completion or MSI from the engine in the same cycle are both taken,
       the UR first, and leave in that order. The queue never overflows, because each was reserved.
   * - an MSI and a configuration completion for the last entry
     - the completion gets it. An MSI is reserved only while two entries are free beyond the reservations, so it
       waits and is sent later.
   * - a configuration request and the traffic behind it
     - the downstream head issues nothing after a configuration request until the engine or the pipeline has
       finished it, and the upstream head stops for a configuration write as well. Configuration requests are
       therefore served in order and completed in order.
   * - a host configuration request and a register-port write of a ``TOPOLOGY`` entry or a window dword
     - a request that the downstream head issued before the access took its hold is routed and answered on the old
       state, and every later one on the new state. Neither is ever answered with a completer ID or data from the
       other state.
   * - a register-port access and host traffic
     - the access waits for both heads to stop between TLPs, so a TLP is never split by it.
   * - a W1C write and the event that sets the bit, in one cycle
     - the bit stays set.
   * - a counter clear and an event, in one cycle
     - the counter reads 1.
   * - a ``PLL_CTRL`` write of the divider while the PLL is enabled
     - the divider is unchanged and the enable is written.
   * - a lock loss and traffic
     - ``PLL_STATUS[1]`` is set and traffic goes on.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in each domain that it reaches. While the
logic behind a port is in reset, its valid, credit, ready and acknowledge outputs are low from the moment the reset
is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - during
     - after
   * - ``rst_n``
     - the stream outputs' valid, credit and ready go low at once. The core, the monitor and the PLL settings are
       reset, so the PLL is disabled and ``clk``, ``clk_west`` and ``clk_east`` stop. Flits in the buffers,
       pipelines and inject queues are lost. The register port keeps running and answers core addresses with
       ``reg_error``. A core access in flight ends with ``reg_error`` by the watchdog. Local accesses are
       handled as described under Register port.
     - ``PLL_CTRL`` holds enable 0 and divider 12. The core stays in reset until firmware enables the PLL and it
       locks. As the core leaves reset it raises ready and starts to return 128 credits on each input, and its SRAMs
       are cleared in the cycles that follow. Firmware then writes the topology, order, remap exceptions and
       configuration space again.
   * - ``rst_reg_n``
     - ``reg_ack`` goes low at once. The PLL, the core and the traffic keep running. A core access in flight is
       finished by the core or not taken at all, and its answer is discarded.
     - the port takes a new request at once. A core access starts only when the core has finished the old one, so
       an old acknowledge is never taken for a new access. The write in flight at the reset is done once or not at
       all, and every later access is done exactly once.
   * - PLL disable (``PLL_CTRL[0]`` cleared)
     - as ``rst_n`` for the core and the streams. ``PLL_CTRL``, ``PLL_STATUS`` and the register port keep their
       state, and ``PLL_STATUS[1]`` is not set.
     - as ``rst_n`` once the enable is set again and the PLL locks.

The core leaves reset only after a lock that was sampled after the PLL was enabled, and at least four block clock
cycles after it. A later loss of lock does not reset the core. For 256 cycles after the core leaves reset its SRAMs
are cleared. Traffic flows meanwhile, but configuration requests and register-port accesses to the engine wait until
the clear has finished.

``clk_ref`` must run without a stop while the PLL is enabled. After a stop of the reference, firmware clears the
enable and sets it again.

Each reset must be held low for its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - ``rst_n`` must cover
     - time
   * - its ``clk_reg`` synchronizer and ``PLL_CTRL``'s reset edge, one cycle for the pin's phase and two stages
     - 3 ``clk_reg`` cycles, 15 ns
   * - its ``clk_ref`` synchronizer, the gate's reset edge and the two-stage gate synchronizer into ``clk``, with
       one cycle for the pin's phase
     - 4 ``clk_ref`` cycles, 40 ns
   * - the PLL lock time, so that the PLL's lock output has fallen before the enable can be set again
     - ``T_lock``
   * - minimum, the longest synchronizer part and the lock time
     - ``40 ns + T_lock``

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - ``rst_reg_n`` must cover
     - time
   * - one cycle for the pin's phase and the port's reset edge
     - 2 ``clk_reg`` cycles
   * - the two-stage synchronizers that bring ``xack`` and ``xbusy`` back, so that the port sees the core's state
       before it starts an access
     - 2 ``clk_reg`` cycles
   * - minimum
     - 4 ``clk_reg`` cycles, 20 ns

``T_lock`` is the PLL's lock time. The testbench's PLL model locks after 20 reference cycles (200 ns), which makes
the minimum ``rst_n`` 240 ns in simulation. The real value comes from the PLL's datasheet (see the integration
notes). The register port's request low time after its reset, the core's request-seen-low rule and the busy level
together clear the handshake between the domains, so ``rst_reg_n`` needs no time for the core's side, and a core
access of up to ``BRIDGES + 6`` cycles is finished by the core and discarded. Both resets may be asserted together,
in any order and in any cycle of a transfer.

In ``test_mode`` the PLL is disabled and each domain's reset is taken straight from its pin, so a reset then lasts
exactly as long as the pin is low.
