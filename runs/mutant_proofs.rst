==============
Mutant proofs
==============

The sign-off mutant draw left two survivors, which the closing sign-off record argues change nothing at the
ports. ``make mutant_proofs`` now proves both equal to the RTL by induction, with each proof built from the RTL as
it stands and a copy in which a script changes exactly the mutated line. The runs below used the RTL at ccc0c06. On
the RTL of f8a7c0b, after the configuration engine's change, the three proofs passed again in 238, 399 and 3 s. The
script now keeps case tables as logic and can cut an SRAM at its pins, for the proofs of release 1.1 on the patched
copy (Release 1.1: the Link Disable ECO, Checks of the release form). With that script the three passed in 233, 423
and 3 s.

The survivors
=============

.. list-table::
   :header-rows: 1

   * - proof
     - place
     - change in the copy
     - scope
   * - ``down_pipe_126``
     - rtl/down_pipe.sv:126, as drawn
     - ``cmp_valid <= 1'b1;`` in place of ``cmp_valid <= compare_next;`` (line 128)
     - ``down_pipe`` with ``window_array``
   * - ``down_pipe_126_reset``
     - the same, as the closing record reads it
     - ``cmp_valid <= compare_next;`` in place of ``cmp_valid <= 1'b0;`` (line 126)
     - ``down_pipe`` with ``window_array``
   * - ``window_walk_246``
     - rtl/window_walk.sv:246
     - ``assign done = 1'b1 && w1_last;``
     - ``window_walk``

The draw names the first mutant "``compare_next`` stuck at 1 in ``cmp_valid <= 1'b0;``". In the netlist that the
draw mutates, the register's input is one AND gate of ``core_rst_n`` and ``compare_next``, and the mutant sets
``compare_next`` to 1 at that gate, so ``cmp_valid`` is high in every cycle out of reset. The closing record
describes a different change, ``compare_next`` loaded while reset is asserted. Both are proved.

Claim and assumptions
=====================

Each proof compares the outputs of its scope in every cycle after the first reset edge, for every sequence of
inputs, with these assumptions:

- Both copies power up in the same state, whatever that state is.
- The core reset is held low for the first five clock edges and is free after them, so later resets of any length
  are covered. Five is the shortest core reset in functional mode. Each assertion of ``rst_n``, and each clearing of the PLL
  enable, clears the three lock flops of ``clock_reset`` and the core ``reset_sync``, and release takes three edges
  through the lock flops and two through the synchronizer.
- ``scan_en`` is held at 0, as in functional mode and in the sign-off mutant check.
- Out-of-range reads of the bridge tables, which the RTL leaves undefined, read as zero in both copies.
- Where the scope holds an SRAM, its read data is an input that both copies share and its inputs are compared as
  outputs. Equal inputs in every cycle give equal read data, so the proof holds for every content of the memory.
- Each library clock gate is read as a load enable on ``clk``, since its latch holds the enable through the high
  phase. The script stops if a gated clock reaches anything but a register clock or if a register is on another
  clock.

The scope of the first two proofs is ``down_pipe`` and ``window_array`` joined as in ``stirling_vse``
(tests/down_compare.sv). Its outputs are every signal that leaves the pair, and all its inputs are free, including
the stall buffer's head. The rest of the block is the same in both copies and sees the same outputs, so the ports of
``stirling_vse`` agree too. The scope holds no SRAM.

Method
======

The script reads each copy with Yosys (read_slang, flattened), builds a miter and proves it with SymbiYosys
(smtbmc on z3, induction over 4 steps). The induction holds every register pair equal except the ones that a
stale or extra compare can load (``cmp_valid``, ``dn_valid4``, ``dn_res_valid``, the hit copies, ``dn_sec_eq_q``,
``dn_child_match_q``, the ``dn_res_*`` registers and ``tlp_path``), and for those it proves:

.. list-table::
   :header-rows: 1

   * - when, in the RTL copy
     - then
   * - ``cmp_valid``, ``dn_valid4`` or ``dn_res_valid`` is high
     - the same flag is high in the mutant copy
   * - ``dn_valid4`` is high
     - the hit copies, ``dn_sec_eq_q`` and ``dn_child_match_q`` agree
   * - ``dn_res_valid`` is high
     - every ``dn_res_*`` register agrees
   * - ``tlp_forward`` is high
     - ``tlp_path`` agrees

Four steps carry each header's alignment with its compare and resolve, so no invariant states it. For
``window_walk`` every register pair is held equal, with ``w1_last`` implying ``w1_valid``. Where a proof fails, a
bounded run on the ports alone from a start of zeros tells a real difference from invariants that are too weak.

Results
=======

.. list-table::
   :header-rows: 1

   * - proof
     - register pairs
     - result
     - time (s)
   * - ``down_pipe_126``
     - 688
     - PASS
     - 231
   * - ``down_pipe_126_reset``
     - 688
     - PASS
     - 355
   * - ``window_walk_246``
     - 52
     - PASS
     - 3

``make mutant_proofs`` took 9 min 49 s on one core. It exits nonzero on any other result, a time-out (1200 s for
each run) included.

The same three proofs also pass with the core reset held for a single edge (``--reset-edges 1``, in 463, 507 and
7 s), so the result does not rest on the five-edge minimum.

Bad inputs
==========

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``cmp_valid <= 1'b0;`` in place of ``cmp_valid <= compare_next;``
     - Induction fails, and the bounded run finds ``drop_event`` raised by the copy at step 9, for a header that
       the RTL compares.
   * - ``assign done = w1_valid || w1_last;``
     - Induction fails, and the bounded run finds ``done`` differing at step 6.
   * - ``cmp_valid <= 1'b1;`` in place of ``cmp_valid <= 1'b0;``
     - PASS in 160 s, since an extra compare during reset changes nothing at the ports.

The two failing changes were run with ``--line``, ``--before`` and ``--after`` on the script and stay out of the
make target.

Not covered
===========

With ``scan_en`` free the drawn mutant does reach the ports: a bounded run from a start of zeros finds ``tx_path``
differing at step 10 while ``tx_valid`` is low, because the open clock gates load ``s6_path`` from the resolve
registers that the mutant reloads in every cycle. That takes ``scan_en`` high, which functional operation never
does. The equivalence tool was tried first and ended with no answer (notes in tools/).

Release 3.0, the 40-bridge derivative
=====================================

The derivative's function run (``make deriv_function``: the locked testbench with the release 1.1 test patch on
the copy at 40 bridges) passed its bench, coverage (98.2% of lines, 97.1% of branches) and mutant bars: 28 of 30
mutants caught overall (93.3%, two others proved equivalent by the check) and 18 of 20 in control logic (90.0%). Four
survived.

.. list-table::
   :header-rows: 1

   * - survivor
     - drawn before
     - result
   * - down_pipe.sv:127, ``compare_next`` stuck at 1
     - in release 1.0 and 1.1
     - proved equal at ``down_pipe``'s ports on the copy, as drawn (1,243 s) and with the reset form (2,973 s),
       induction over four steps with 962 register pairs
   * - window_walk.sv:246, ``w1_valid`` stuck at 1 in ``done``
     - in release 1.0 and 1.1
     - proved equal at the walk's ports (4 s)
   * - window_array.sv:361, bit 3 of ``parent[12]`` inverted where bridge 12 is decoded as a child of bridge 27
     - new at 40 bridges
     - not equal: the bounded run finds ``bridge_leaf[27]`` differing at step 7, after bridge 12 is written with
       parent 27 and bridge 27 made active
   * - id_remap.sv:210, ``commit_old[8]`` stuck at 0 for global bus 221
     - new at 40 bridges
     - not equal: the bounded run (270 cycles, past the 256-cycle bank clear) finds ``rev_valid`` differing at step
       266, after an entry that holds bus 221 is replaced and bus 221 is looked up

``make deriv_mutant_proofs`` (outside CI, about 72 minutes) runs the three proofs that pass, each with a two-hour
limit. The last two survivors are misses of the testbench, which is locked: no run builds a topology in which
bridge 12 hangs under bridge 19 or 27 and bridge 27 is then read as a leaf, and no run replaces a remap entry whose
old global bus is 221 and then routes a request to that bus. Each difference was found at the module's ports, not at
the block's pins, but the paths there are short (the leaf flag steers routing, hot-plug events and the secondary-bus
write, and a stale reverse entry rewrites a forwarded request's bus). Their proof cases stay in
scripts/mutant_proof.py by name (``deriv_window_array_361``, ``deriv_id_remap_210``) and fail (exit 1).

Bad input on the derivative's copy: ``assign done = w1_valid || w1_last;`` makes the walk's induction fail, and the
bounded run finds ``done`` differing at step 6 (exit 1).

Release 1.1's proofs of config_engine.sv:646 do not carry over to 40 bridges. Both fail their induction on
``disable_q``, since their invariant that a topology access has a dword below ``BRIDGES`` no longer excludes dword 28
(Link Control) once there are 40 bridges. That mutant was not drawn for the derivative, so it is no survivor here,
but a later draw that picks it would need a new proof or stand as a survivor.
