====================
First routed layout
====================

The clock tree, routing and finishing stages first ran on the 32-bridge RTL of f8928bd and then on the 28-bridge
RTL of 6ea8cc7. Both reached GDS in about five minutes after synthesis, with no global-route overflow. The first
run's detailed routing left 653 router violations where the pin columns of the upstream stall buffer's register
files fell on M5 tracks; an M5 obstruction over those columns cleared them.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - 32 bridges, f8928bd
     - 28 bridges, 6ea8cc7
   * - setup WNS after the tree, estimated
     - +2.7 ps
     - +0.4 ps
   * - setup WNS routed, extracted
     - +15.0 ps
     - +21.1 ps
   * - hold WNS routed
     - +24.9 ps
     - +35.3 ps
   * - hold at FF (own script)
     - -5.1 ps
     - 
   * - insertion delay, plain and with the late derate
     - 371.6 ps, 390.2 ps
     - 
   * - router violations
     - 0
     - 6
   * - keep-out report
     - clear
     - clear

The sign-off command's timing group on the 28-bridge layout (build/signoff/timing1) passed setup and hold in
functional mode at every corner (setup +22.9 ps at SS, hold +0.2 ps at FF) and failed these items:

::

    FAIL  slack        output_hold/shift/SS: -0.065393 ns, u_reg_port.rdata_q[31] to reg_rdata[31]; 27 of 320 endpoints
                       hold/shift/FF: -0.014112 ns, u_reg_port.wdata_q[27] to u_csr.wdata_q[27]; 10 of 47916 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 0.053815 ns (at most 0.041665), u_down_pipe.tx_data[122]; 18 of 553
                       slew/func/TT: 63.102 ps (at most 60), u_dn_buffer.head_data[42]; 2 of 22491 pins
    FAIL  electrical   port_buffers: 69 ports meet logic with no buffer or pad between
    FAIL  constrained  input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
    FAIL  parasitics   10 of 95073 loaded nets have no or partial parasitics: clk_branch_centre ...

Causes: the flow repairs hold with the functional constraints only, so paths that exist only in shift mode (the
register port and csr on one scan clock, the register-port outputs against the scan clock) were never repaired;
the east output registers hang on a leaf 54 ps earlier than the mean arrival; the flow inserts no port buffers; the
functional SDC leaves the scan inputs without an input delay; and the trunk nets carry a non-default rule whose wires
the extraction left partly unannotated. Each is taken up in the flow and constraints; until fixed each stands in
signoff/pending with its figure.
