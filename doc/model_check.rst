Protocol model checks
=====================

The TLP ordering rules and the route-and-walk pipeline are checked in two Murphi models before the
pipeline RTL is trusted. Both are written from the plan and the unit interfaces in the specification,
and the pipeline model's configuration engine and configuration waits also follow the RTL cycle by
cycle. They are explored exhaustively by the rumur model checker at the smallest size at which
requests collide: three bridges (bridge 0, the upstream port, and two leaves) and two paths.

``make model`` generates each verifier, compiles it (``cc -O2 -mcx16``) and runs it with four
threads and a limit of 300 s. It needs ``rumur`` on the path (Debian package ``rumur``) and fails if
the command is missing, a verifier reports an error, or a run times out. It is not part of CI. Each
model has a few constants that select a design rule and are set as specified. Changing one
reproduces the counterexample that led to that rule.

Message model
-------------

``model/tlp_ordering.m`` moves one TLP a step through both directions. It holds the following:

* The host's memory reads to either path and Type 0 configuration writes to bridge 0. These use
  two host tags.
* Each device's posted writes, its completions to the host's reads, and one non-posted request at
  a time that fails the source check.
* Path loss on either path. The device on that path is then gone, and hotplug asks for the
  bridge's MSI.
* A stall buffer of two TLPs and one TLP between the head and stage 6 in each direction.
* The upstream inject queue (two entries, with reservations) and the downstream inject queue (one
  entry, so that it can fill with two devices). Each entry records how many buffered TLPs were ahead of it when it was written, which is
  the write-count stamp taken relative to the read count.
* The downstream head's holds: the configuration wait, the reservation test and the
  register-access hold. The upstream head is held by the configuration write wait one step after
  the downstream head sets it.
* A configuration engine that serves one request at a time: host configuration writes (completion,
  then walk, then release), MSIs and register accesses. A register access waits for both heads to be
  held and both pipelines to drain.

Paths and host tags are symmetric (scalarsets). Unused fields are left undefined. A message that a
unit does not expect in its state stops the check. This covers a completion for a tag with no
request, a queue write without a reservation or without a free entry, a second configuration
request at the engine and a release with no request.

Properties:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - The reservation count always equals the owners holding one (host tags and the MSI) and never
       exceeds the free upstream entries. Every reservation ends in one queue write or one
       unreserve, so a second one stops the check.
   * - data
     - Every non-posted request gets exactly one completion. A duplicate stops the check. A missing
       completion fails the liveness property.
   * - order
     - A tracer marks one inject entry at a time, together with every TLP accepted before it in
       its direction, and checks that none of them is still inside when the entry leaves. A second
       tracer follows one posted TLP at a time upstream, where device writes and MSIs meet, and
       checks that no posted TLP accepted after it leaves first.
   * - deadlock
     - From every reachable state, a state must be reachable in which every buffer, pipeline and
       queue is empty, the engine is idle and no request is open (a liveness property). Stuttering
       deadlock detection is also on.

The model leaves out multi-flit TLPs, host posted writes (downstream they only pass through the FIFO
in order), configuration reads, Type 1 configuration requests forwarded to a device, requests that
no bridge claims (they behave as reads to a lost path), a device's read that passes the source
check, and re-plug after path loss.

Pipeline model
--------------

``model/route_walk.m`` fires one rule per block-clock cycle. The rule's parameters are that cycle's
inputs: a flit from the host (none, a configuration read or a configuration write), the bridge (1 or
2) and window of a write that reaches the engine in that cycle, a flit from a device, a hot-plug MSI
request and a register-port topology write. The host can send a configuration request in every cycle
in which its stall buffer has room, so the requests meet the downstream head back to back. It holds
the following:

* The tables: programmed and effective windows, the parent of each bridge, the visiting order, the
  visited mask and the walk error bit. A window is a set of addresses in a space of one address, so
  clipping is an AND.
* The walk's three stages. The order entry is read one cycle ahead, the parent's effective window
  and visited bit are read in stage 2, and stage 3 clips and writes. The bypass takes the value
  written in the previous cycle when the parent is that bridge.
* In each direction the input register, a two-flit stall buffer with its bypass, the head and
  stages 3 to 6. Stage 3 compares on the effective windows and stage 4 resolves on the topology.
* The upstream inject queue with write counts, reservations and one- and two-flit entries. The head
  gives injected slots priority, then holds, then buffered TLPs.
* The downstream stall buffer's configuration waits, as in ``stall_buffer``. ``cfg_request_wait``
  rises in the cycle after a request issues and falls in the cycle after its release.
  ``cfg_write_wait`` does the same for a write and also holds the upstream head. While ``cfg_hold``
  is high, the head starts no configuration request.
* The configuration engine's choice in idle and its host request states, as in ``config_engine``. A
  request that finds the engine idle is taken in the cycle it arrives, and one that finds it busy is
  latched and read first. ``host_after_acc`` and ``acc_seen`` decide between a latched request and a
  waiting access. The completion is written into the queue one cycle after it is formed, and a
  window-changing write is released when the last order entry reaches the walk's parent read.
* A register access is taken in an idle cycle in which no request that it defers to is past the
  head (a host write, and for a topology write also a host read). Its hold starts in the next cycle.
  If a request was issued in the cycle of the take, the engine gives the access up and arms it again.
  ``cfg_hold`` is a registered copy of "an access waits". From its hold on, the access follows the
  plan: the held signals are registered, the drain takes two cycles, and the topology is written
  before the walk runs to its end.
* MSI builds of four cycles.

The two starting visiting orders are 0, 1, 2 and 0, 2, 1, with bridge 1 below bridge 0. Register-port
writes move bridge 2 through every parent. This gives a parent right before its child (the
bypass), a parent further ahead, a child ahead of its parent and a bridge that is its own parent.

Properties:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - no half-walked table
     - A device header in stage 3 sees effective windows equal to what a whole walk gives for the
       current programmed windows and topology. The topology is never written while a device header
       or a host configuration request is in stage 3 or 4.
   * - read on one topology
     - The topology is never written while a host configuration read is between the head and its
       release, so the read is routed and answered on one topology.
   * - hold bound
     - The downstream head is held by a configuration write for at most ``BRIDGES + 8`` cycles. The
       register-access hold is counted separately against the same bound.
   * - access taken
     - A register access is taken within ``BRIDGES + 7`` cycles of reaching the engine. The count
       starts in the first cycle of ``acc_req`` and ends with the take that the engine keeps. A take
       that the engine gives up in the next cycle counts as waiting.
   * - bad order
     - Once a walk ends, the effective windows are those of a whole walk. An out-of-order bridge and
       its descendants have empty windows, and the walk error bit is set exactly when some walk
       since reset met a bad order.
   * - deadlock
     - Every hold ends within the bound above. The upstream inject queue never overflows, and the
       reservations never exceed its free entries. Stuttering deadlock detection is on.

The bound for the take is derived from the RTL. Let the access reach the engine in cycle A. From
A + 1 ``cfg_hold`` is high, so a configuration request can start at the head only in cycle A or
before. Only one request is past the head at a time, because ``cfg_request_wait`` holds the head from
the cycle after an issue to the cycle after the release, and no MSI starts while the access waits.
The longest wait is for a window-changing host write that issues in cycle A and finds the engine
idle:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cycle
     - step
   * - A
     - The write issues. The engine takes the access and gives it up in A + 1.
   * - A + 5
     - ``cfg_valid``, and the engine takes the write.
   * - A + 6
     - ``ST_WRITE`` starts the walk.
   * - A + 6 + ``BRIDGES``
     - The last order entry reaches the walk's parent read (``walk_done``), and the engine raises
       ``cfg_release``.
   * - A + 7 + ``BRIDGES``
     - ``cfg_request_wait`` is low, and the engine takes the access.

A write that issued before A can be delayed at the engine by an MSI, by up to five cycles (four MSI
states and the read of a latched request). That MSI started before A, so the take still comes
within ``BRIDGES + 7`` cycles of A. A host read, or a write that changes no window, is released
two cycles after it reaches the engine, and the access then waits eight cycles at most. The bound
is 35 cycles at 28 bridges and 47 at 40, well within the register port's watchdog of 64 ``clk_reg``
cycles (320 ns). The model checks it at three bridges (10 cycles) and reaches it, since a limit of
``BRIDGES + 6`` fails.

The model leaves out multi-flit TLPs, the downstream inject queue, bus ranges and the other window
kinds, and windows wider than one address. Host memory requests are left out too. The upstream head
is held only by host writes and register accesses, which also hold the downstream head, so a
device's memory request can reach stage 3 in any cycle in which a host memory request could.
Configuration requests that are forwarded to a device or answered with Unsupported Request are left
out, since they are released five cycles after they issue, sooner than any request that the engine
answers. The model also leaves out configuration writes to bridge 0, which are the same case for the
walk as writes to bridge 1, register accesses other than a topology write, and the engine's clear
after a core reset. A window write from the register port waits for its take in the same way as a
topology write, and other accesses defer only to host writes. From its hold on, a register access
writes the topology one cycle earlier and releases the heads one cycle later than ``config_engine``,
which makes the header and hold checks only harder to pass. The upstream queue has two entries, so a
hot-plug MSI cannot be reserved while a host request holds a reservation (see Results), and one MSI
is allowed a run, to keep the state count under the time limit.

Decisions
---------

The models needed these decisions. The specification takes them as stated here.

#. The configuration engine reserves an upstream inject entry before it starts an MSI. It never
   waits for an entry while it is busy, because a configuration write waiting behind it holds the
   upstream head that would free the entry (case 1).
#. A request forwarded to a path before that path is lost gets no completion from the block. It is
   ended by the host's completion timeout. A request that reaches stage 6 after the loss is
   answered with Unsupported Request (case 2).
#. A failing upstream non-posted request that finds the downstream inject queue full is dropped and
   counted. It is ended by the device's completion timeout (case 3).
#. A TLP is accepted when it is written into the stall buffer or bypasses it, which is when the
   write count advances. An inject entry written in the same cycle counts as written before that
   TLP.
#. The walk's bypass covers the visited bit as well as the window. Otherwise a bridge that directly
   follows its parent in the order gets empty windows and sets the walk error on a valid order
   (case 4).
#. The engine starts a register access only while ``cfg_write_wait`` is low. If the signal rises
   in the cycle after the engine raised its hold, because the write was issued in the same cycle,
   the engine lowers the hold and waits for the write to be released. Otherwise the host write
   waits for the whole register access, and its hold exceeds ``BRIDGES + 8`` (case 5).
   ``config_engine`` therefore needs the downstream stall buffer's ``cfg_write_wait`` as an input.
   The RTL holds back a topology or window write in the same way for a host configuration read
   (``cfg_request_wait``), so that the read is answered on the state it was routed on. From the
   cycle after an access reaches the engine, the downstream head starts no configuration request
   until the engine takes it (``cfg_hold``), so a stream of host requests cannot keep the access
   waiting. The pipeline model checks both under back-to-back host reads and writes, and an access
   is taken within ``BRIDGES + 7`` cycles of reaching the engine. With ``CFG_HOLD`` = 0, each host
   read that issues in the cycle of a take makes the engine give the access up, so a stream of reads
   keeps it waiting for as long as the stream lasts. With ``READ_DEFERS`` = 0, the topology is
   written while a host read is past the head.
#. After both heads report ``held``, the engine waits two cycles before it writes a table. That is
   long enough for the last header to leave resolve (one cycle is not, case 7). With a five-cycle
   drain the register-access hold exceeds ``BRIDGES + 8`` when a two-flit MSI is leaving the
   upstream head (case 6).
#. An MSI build starts only while ``cfg_write_wait`` is low and takes at most four cycles. With a
   two-entry upstream queue the check also passes without the first condition, because the write's
   reservation leaves no room for the MSI's. The RTL's queue has eight entries, so
   ``config_engine`` needs the condition (see Results).
#. A configuration write that leaves its window unchanged is released without a walk. A write that
   changes it releases both heads in the cycle the last bridge is written, and the downstream head
   may issue in the cycle of ``cfg_release``.
#. The hold bound applies to each hold. A register access that follows a host write at once makes
   one stall of both holds, each within the bound, so a testbench that measures the hold must not
   overlap the two.

Results
-------

Both models pass with the rules above (``make model``). The runs used four threads. Times are
wall-clock times of the verifier on a shared machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - tlp_ordering
     - 6,448,086
     - 31,224,011
     - 120 s
     - no error
   * - route_walk
     - 8,558,104
     - 41,205,260
     - 83 s
     - no error

Before host reads and streams of configuration requests were added, route_walk took 4,830,240
states in 68 s. The runs below changed constants in a copy of the model with ``make model_route_walk
MODEL_SET=NAME=VALUE``. A run that finds an error stops at the first one, and with four threads its
state count differs from run to run. The limit's message keeps its text when ``TAKE_LIMIT`` is
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - constants
     - result
     - states
     - time
   * - ``CFG_HOLD`` = 0
     - register access not taken within ``BRIDGES + 7`` cycles
     - 29,798
     - 0 s
   * - ``READ_DEFERS`` = 0
     - topology written while a host configuration read is past the head
     - 87,118
     - 1 s
   * - ``TAKE_LIMIT`` = ``BRIDGES + 6``
     - register access not taken within ``BRIDGES + 7`` cycles
     - 138,012
     - 1 s
   * - ``REG_DEFERS`` = 0 (case 5)
     - configuration write hold longer than ``BRIDGES + 8`` cycles
     - 244,107
     - 2 s
   * - ``DRAIN_CYCLES`` = 5 (case 6)
     - register-port hold longer than ``BRIDGES + 8`` cycles
     - 1,207,817
     - 10 s
   * - ``DRAIN_CYCLES`` = 1 (case 7)
     - topology written under a header
     - 24,446
     - 0 s
   * - ``VISITED_BYPASS`` = 0 (case 4)
     - a finished walk leaves the windows of a whole walk (invariant failed)
     - 44,894
     - 0 s
   * - ``MSI_WHILE_UNHELD`` = 0
     - no error
     - 8,558,104
     - 83 s
   * - ``MSI_WHILE_UNHELD`` = 0, ``INJECT_DEPTH`` = 3
     - configuration write hold longer than ``BRIDGES + 8`` cycles
     - 1,498,067
     - 11 s
   * - ``INJECT_DEPTH`` = 3
     - register-port hold longer than ``BRIDGES + 8`` cycles
     - 2,671,571
     - 22 s

With ``CFG_HOLD`` = 0 the access reaches the engine in the cycle that a host read issues. The engine
takes the access in that cycle and gives it up in the next. In the cycle after the read's release it
takes the access again, a second read issues in the same cycle, and the access is given up again.
Its wait passes ten cycles, and each further read in a stream repeats the pattern eight cycles
later. With ``cfg_hold`` the second read waits at the head, and the take holds.

With a three-entry upstream queue and no ``cfg_write_wait`` condition on the MSI start, a host
window write issues and the engine starts an MSI four cycles later, one cycle before the write
reaches it. The write is latched, read after the MSI's four states, and written a cycle later, so its
hold passes the bound and would reach ``BRIDGES + 11`` cycles. ``config_engine`` started an MSI
without that condition, and its upstream queue has eight entries, so the hold applied to the RTL.
In simulation the bench addition ``msi_write_race`` read holds of 39 cycles at 28 bridges and 51 at
40. ``config_engine`` now starts an MSI only while ``cfg_write_wait`` is low, and the same run reads
34 and 46 at every offset (runs/msi_write_hold.rst).

With the condition and three entries, an MSI and two completions become ready behind two device
writes just as a register access raises its hold. The upstream head then injects four slots before
it reports held, and the register-access hold passes the bound. That wait grows with the slots that
the upstream head injects, as it does with a long TLP, so the model checks the register-access hold
only with its two-entry queue.

Counterexamples
---------------

Each counterexample was found with one constant changed. Its stimulus, scaled to the full design,
is given as a directed test case in ``tests/cases/model_cex_N.txt``. Setting MSI_WHILE_UNHELD to 0
gave no counterexample (decision 8).

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - case
     - constant
     - counterexample and test
   * - 1
     - MSI_RESERVE_FIRST = 0
     - Deadlock, found in 0.3 s. A read to path 1 is issued, path 1 is lost, and its UR enters the
       upstream queue behind a buffered device write. A configuration write then holds the upstream
       head. Path 0 is lost, and the engine starts bridge 1's MSI and waits for a free entry that
       only the held head can free. The test repeats this with the upstream queue one entry short of
       the MSI test. It expects every completion, the MSI and the end of the hold.
   * - 2
     - HOST_TIMEOUT = 0
     - Liveness failure (152 s). A read is forwarded to path 1, and path 1 is lost before the device
       answers. The test expects no completion for that read and one UR for a read sent after the
       loss.
   * - 3
     - DEVICE_TIMEOUT = 0
     - Liveness failure (293 s). A device's failing request finds the downstream queue full while the
       downstream head waits for ``np_can_issue``, so its UR is dropped. The test expects one UR for
       each failing request up to the queue size, one lost-UR count, and exactly one completion for
       every host read.
   * - 4
     - VISITED_BYPASS = 0
     - A register-port write starts a walk on the order 0, 1, 2. Bridge 1's stage 2 reads bridge 0's
       visited bit in the cycle bridge 0 is written, so bridge 1 and its child get empty windows and
       the error bit is set. The test expects a clear error bit and routing to bridge 1 after the
       walk.
   * - 5
     - REG_DEFERS = 0
     - A host configuration write is issued, and a register access reaches the engine three cycles
       later, before the write does. The write waits for the register access's drain and walk, and
       its hold exceeds ``BRIDGES + 8``. The test sweeps the cycle of the write against a register
       access and measures the gap in downstream traffic.
   * - 6
     - DRAIN_CYCLES = 5
     - A two-flit MSI leaves the upstream head as the register access raises its hold. ``held_up``
       comes one cycle late, and with a five-cycle drain the hold exceeds ``BRIDGES + 8``. The test
       times a topology write against a 64-bit MSI.
   * - 7
     - DRAIN_CYCLES = 1
     - A device's memory write is issued at the upstream head one cycle before the hold. With a
       one-cycle drain the topology is written while that header is in resolve. The test checks
       that this write is routed on the old topology.
