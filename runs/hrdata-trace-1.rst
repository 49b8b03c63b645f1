Trace of the ahb_hrdata finding
===============================

Run ``hrdata-trace-1``: why the top's comparison of the final netlist with the RTL named the ``ahb_hrdata``
register until each tile's ``scan_in[0]`` was held low. It ran on the routed top of a clean build of ceb0dcf
(release 1.1 with the locked limits of release 1.2), whose netlist is release 1.1's.

What the checks say
-------------------

The sign-off configuration was copied outside the project with the hold on ``mlsd_tile/scan_in[0]`` taken out
of its ``[[inserted]]`` table, and two checks were run on the same database::

    signoff run mlsd_top_nohold.toml --only rtl
    FAIL  rtl          4 of 6 items passed, 48 s
            fail registers: 1 of 2699 registers' next states differ from the RTL: ahb_hrdata
            fail macros: 16 of 2272 macro inputs differ from the RTL: g_row[7].g_tile[1].u_tile/scan_in[0], ...

    signoff run mlsd_top_nohold.toml --only equiv
    FAIL  equiv        5 of 6 items passed, 40 s
            pass registers: 2710 of 2710 registers' next states proved equal to the synthesised netlist
            pass outputs: 179 of 179 outputs proved equal to the synthesised netlist
            fail macros: 16 of 2272 macro inputs differ from the synthesised netlist: ...

The comparison with the RTL finds a counterexample for ``ahb_hrdata`` (output 2696 of its 2697 points), while the
comparison with the synthesized netlist proves every register of the same final netlist equal, ``ahb_hrdata``
among them, and the synthesized netlist still wires each ``scan_in[0]`` to its port as the RTL does. Earlier,
``signoff-top-4`` found the RTL comparison passing on the floorplan database and failing from placement on, where
the chains are stitched.

The netlist's cone
------------------

A trace of the final database from the D pins of the twelve ``u_ahb_slave.hrdata`` flip-flops back through every
combinational cell, stopping at flip-flops, clock gates, ports and tile pins, finds 94 registers (``u_ahb_slave``
11, ``u_config_regs`` 78, ``u_enable_fabric`` 5) and 30 AHB-Lite ports, and no tile pin and no ``clk``
register. Through the SI and SE pins as well, it finds 103 registers, all on ``hclk``, and ``scan_en``. No chain
head flop and no tile pin reaches ``ahb_hrdata``, so the netlist does not make the register depend on the chain
inputs.

Cause
-----

The register is the same in the RTL, in the synthesized netlist and in the final netlist, by the trace and by
the equivalence check. What names it is the RTL comparison's handling of the sixteen tile instances, which it
reads as black boxes: once their ``scan_in[0]`` differs between the two sides, the comparison reports a
difference in a register that reads no tile pin. How it models those black boxes is inside the sign-off command
and was not traced further. The hold on ``mlsd_tile/scan_in[0]`` stands, with this cause beside it in the
configuration. It is also needed on its own, since the layout flow rewires that pin to the chain's head flop and
the tile reads it only at a scan flip-flop's SI.
