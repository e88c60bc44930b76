R21: spare groups at floorplan
==============================

The spare stage was sourced by hand at the end of the floorplan stage, after the scan swap, on
release 2.0's RTL at 1.176 ns. It placed 42 groups on a 9 by 7 grid; the other 21 points fall on
the SRAMs with their halos or the pin channels::

    Spare groups: 42 of 63 grid points at 20.0 um pitch, 966 cells, 112.7 um2
    Spare cells held: 840

Global placement then stopped on its constraint guard::

    Warning: There are 84 unconstrained endpoints.
      spare_2_8_flop1/SI
      u_l1.entry_body[1226]$_DFF_P_/SI
    Error: global_place.tcl, 19 check_setup found unconstrained or unclocked logic

The 84 endpoints are the scan inputs into and out of the spare flip-flops. In a scratch session
on the power grid database the spare gate passed only the falling clock edge::

    spare_2_0_icg0/CLK rise=914.9 fall=1294.9
    spare_2_0_icg0/GCLK rise=-INF fall=1427.4

The installed OpenSTA disables the gate's unconditional rising arc whenever the condition of
its falling arc, ``(ENA) + (!ENA * SE)``, is true, and the tied enable makes it true. A rising
case on the enable keeps the condition open, and the gate then passes the rising edge 53 ps
after its input (``GCLK rise=968.3``). With that case in the flow-only part of the functional
SDC, global placement stopped again on the same guard, now with the 42 tied enable pins as the
only unconstrained endpoints. A false path to them did not remove them from the count, and
neither did a disabled gating check in a scratch session.

The floorplan does not call the spare stage yet, so main keeps release 2.0's layout. The next
step is a guard that tells the tied spare enables apart from real unconstrained endpoints, and
then the trial through the clock tree and global route. Nothing after global placement ran.
