xtc_tile placement, run 1
=========================

Two RTL faults showed in the placement of commit ``e0ffbc3``: the worst
setup path came from a broadcast select, and the floorplan step removed
1,042 cells that had no loads.

Broadcast preload select
------------------------

The placed worst path at the slow corner ran from the well position
register in the control unit into the final add of every update multiplier:

.. code-block:: text

   Startpoint: control/valid[29]$_SDFFE_PP0N_
   Endpoint: update/wide[1].multiplier/acc[29]$_DFFE_PP_
        8   12.6   56.2   67.2  182.0 v update/_2014_/Y (INVx4_ASAP7_75t_R)
       36   34.6   42.1   47.1  229.1 v update/place4305/Y (BUFx10_ASAP7_75t_L)
        1    0.6   14.0   39.6  352.2 v update/_2131_/Y (AO21x1_ASAP7_75t_R)
                                 -23.9   slack (VIOLATED)

The update stage decoded its add round from ``valid[29:27]`` and selected
each multiplier's preload (a P entry or a coefficient, shifted and rounded)
in the same cycle as the add, through a buffer tree with a fanout of 36.
Each update multiplier now registers the one-hot round from
``valid[28:26]`` with its carry-save pair, one cycle ahead, and selects its
own preload from that local register (``INITS`` in ``xtc_multiplier``).
The multipliers of the other stages keep their single preload.

Cells without loads
-------------------

A trace of the synthesized netlist from every unloaded output found the
1,042 cells. The 174 flops among them were:

==================================================  =====  ======================================
Registers                                           Flops  Reason
==================================================  =====  ======================================
``acc[12:0]`` of update multipliers 0 to 2          39     the downdate reads bits 35:13
``acc[11:0]`` of update multiplier 3 and 4, 5       36     the clamps read bits 35:12 and 30:12
``acc[14:0]`` of the gain multipliers               60     the gain reads bits 34:15
``acc[15:0]`` of the refine multiplier              16     the reciprocal reads bits 31:16
``acc[14:0]``, ``acc[33:32]`` of the estimate       17     the correction reads bits 31:15
``sum_q[33:32]``, ``carry_q[33:32]`` of the         4      only feed the unread top bits
estimate
``carry_17.k[3]``, ``carry_25.k[3]``                2      the downdate needs k - 4, three bits
==================================================  =====  ======================================

The rest were the adder and inverter cells in front of those flops. A
multiplier that forms a single product now takes ``DROP_BITS``: it still
adds the low bits for their carries but registers and outputs only the bits
above them. The estimate multiplier is 32 bits wide, and ``k`` is carried
in three bits past the quadratic form. After the change the floorplan
removes 76 cells, and the trace finds 76 inverters and a tie cell. Each
inverter turns a flop's ``QN`` into a bit of a multiplier's output port that the module above does
not read: 74 in the predict stage, whose accumulators need those low bits for
the running sum, and two in the refine multiplier, where synthesis took the
bits from ``QN`` directly. No flop is removed. The tile unit test
passes bit-exact with seeds 1 and 7 (5,838 and 5,787 wells).

Results
-------

The slack of run 1 comes from the flow's detailed placement report, which
reads both corners, where run 0's came from ``tile-report`` at the slow
corner alone, so the two are not measured alike. Run 1's worst path lies in
the compression tree of the wide update multipliers (``b_q`` to
``carry_q``), no longer on the preload select.

=====================================  =================  =================
Figure                                 Run 0 (e0ffbc3)    Run 1 (380c632)
=====================================  =================  =================
Synthesized cells                      52,608             50,616
Synthesized area (um2)                 6,765              6,360
Cells removed at floorplan             1,042              76
Flops removed at floorplan             174                0
Placed setup WNS (ps)                  -23.9              -7.3
=====================================  =================  =================
