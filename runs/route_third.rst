Third routed pass: the new floorplan
====================================

This pass (run R11, both levels) takes the floorplan sized by area, with the partition wide and low along the north edge, the solver's register-file fix (commit cc7a57b), the pad ring at 17 pads an edge, the ECO on the extracted parasitics, and the fill of both levels' GDS. It was built in ``build`` from the flow of the commit named in each section, the partition first.

Floorplan
---------

The floorplan stage of each level printed::

    flow: cells 607949 um2, macros 215694 um2, core 1624.8 x 975.2 um
    flow: top 709313 um2, partition 1645.0 x 997.9 um, core 1780.80 x 1784.16 um, die 2570.40 um

``scripts/utilization.py`` on the two floorplan databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R8, R9)
     - R11
   * - ``retrack`` core
     - 1,268.2 x 1,205.8 um, 53.8%
     - 1,624.8 x 975.2 um, 52.0%
   * - top core
     - 1,935.4 um square, 34.0% of the region outside the partition's footprint
     - 1,780.80 x 1,784.16 um, 52.8%
   * - chip (not held)
     - 40.7%
     - 48.2%
   * - die
     - 2,721.6 um, 7.41 mm2
     - 2,570.40 um, 6.607 mm2 (goal 6.61)

The first top floorplan, sized at the 52% target itself, came to a die of 2,577.96 um, over the area goal, because the tie cells (17,629 um2) are now counted. The top is therefore sized at 53% and lands at 52.8%, inside the checks' 52 within 2 points.

Three faults were found on the way and fixed before routing:

* The forwarded-output flip-flop of ``rg_data[11]``, whose pad lies beyond the core's east end, was taken for an east pad and fixed outside every row (``pins: no row under u_core/u_rg_tx/rg_data\[11\]$_DFF_N_``), and then on the same site as ``res_data[0]`` (DPL-0033). The flip-flop now follows its pad's own edge and steps past a spot that another has taken.
* The new chain order joined the command FIFO to the ADC synchronizers, and the flow's constraints timed the test clock of one mux against the port clock of the other (setup -4.23 ns at global route). Every test clock is now kept apart from both port clocks.
* The bond diagram's check failed on 19 pads a side against 17 leads, so two supply pairs changed edges (design review F4).

ECO on the extracted parasitics
-------------------------------

The ECO now repairs in a session of its own on the extraction of the routed database, at sign-off's capacitance scale (1.12 at slow, 0.88 at fast) and 5% derate, writes a change list, and applies it to the routed database after the incremental router has started (design review C4). The first pass on the partition's detailed route read, for its worst endpoints::

    eco: before max solver/pc[1]$_DFFE_PN0P_/D               -0.223
    eco: before max solver/difference[33]$_DFF_P_/D          -0.205
    eco: after max solver/pc[1]$_DFFE_PN0P_/D                 0.334
    eco: after max solver/difference[33]$_DFF_P_/D            0.223
    eco: change list of 6 new cells, 22 resized, 6 new nets, 44 pins reconnected

and routed with no DRC or antenna violation. Sign-off of that database then failed setup on paths that the pass's own routing had made::

    fail setup/func/slow_1p08V_125C: -0.25249 ns (at least 0), update.noise[0]$_DFFE_PP_/Q
        to lane[1].datapath/model_value[16]$_DFFE_PP_/D; 4 of 7954 endpoints miss

A session on the final database with the flow's extraction at the same scale and derate read -0.252 ns on the same path, so the ECO now takes a second pass from the extraction of the first pass's routing. On the same endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off after pass 1 (ns)
     - Pass 2 before (ns)
     - Pass 2 after, changed nets unextracted (ns)
   * - ``lane[1].datapath/model_value[16]``
     - -0.252
     - -0.252
     - +0.331
   * - ``lane[0].datapath/model_value[16]``
     - -0.164
     - -0.164
     - +0.415
   * - ``lane[0].datapath/model_value[17]``
     - -0.096
     - -0.096
     - +0.483
   * - ``lane[1].datapath/model_value[17]``
     - -0.003
     - -0.003
     - +0.580

The second pass's change list held one buffer and three resizes.

First sign-off of R11
---------------------

The partition, after the second ECO pass, met setup and hold at every corner and mode, and failed only its electrical check::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst lane[1].erf/u_macro/A_DIN[6] 1.32 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lane[0].erf/u_macro/A_DOUT[20] 71.47 fF (at most 64)

The first pass's repair had rebuilt both lanes' ``A_DIN[6]`` net round the SRAM pin buffers, through one ``buf_1`` that drove both pins over 0.14 pF. The buffers' pin nets are now kept from the repair, and the pin check runs before each pass. A buffer kept as a whole stopped the repair (``RSZ-3006``, a load pin that it may not touch), so only its net is kept.

The top, from the same flow, met setup and hold in normal operation at both corners (the hold miss into the twiddle SRAM and the slew of ``wave_addr[0]`` of R10 are gone), and failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_echo/wave0/u_macro/A_DOUT[11] 69.34 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core/adc_clk_tree_regs/X 16 (at most 8)
    fail output_setup/shift/slow_1p08V_125C: -0.03903 ns (at least 0), u_core/u_rg_tx/rg_data[0]$_DFF_N_/Q to rg_data[0]
    fail hold/shift/slow_1p08V_125C: -0.61834 ns (at least 0), adc_data[0] to u_core/u_adc_rx/q_capture[0]$_DFF_P_/D; 9 of 5092 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/clk: 1.4969 ns (at most 1.2), u_core/u_adc_rx/i_capture[10]$_DFF_N_/CLK at 4.674, mean 3.177
    fail shorts: 1 shorts: IO_CORNER_NORTH_WEST_INST.vdd_RING [IO_BOND_u_pad_vdd_south/u_cell/pad (1696.00, 2465.00)]
        with IO_CORNER_NORTH_WEST_INST.vss_RING [IO_BOND_u_pad_vss_south/u_cell/pad (1578.00, 2465.00)]

The top's SRAM pins now get the partition's pin buffers, and the ADC data two more tester delay cells (seven). The ADC clock's tree and the port skew of the ADC capture flip-flops in shift mode come from the tree stage, since the capture flip-flops now stand along the whole west edge beside their pads; they were not repaired in this pass. The short between the ring supplies at two north bond pads, and the sign-off's faults at the I/O fillers' inner Metal1, appeared with the new pad ring and the project's own chip fill; their cause was not found in this pass.

The lane multiplier
-------------------

The lane multiplier's path of R8 (``model_right[6]`` to ``model_product[31]``, -0.094 ns, 45 cells and 7.2 ns of cell delay) does not miss in R11. Its structure was measured alone, in a wrapper that holds the lane's three registers and the same product, mapped as the partition's synthesis maps it and timed at slow without wires. The current mapping gave 5.30 ns after sizing, Yosys's Booth mapping 5.23 ns, and ORFS's wrapped operators 4.71 ns (Han-Carlson final adder) or 4.55 ns (Kogge-Stone), for 9 to 14% more area. The wrapped operators change the mapping of the whole partition, since they replace the ABC script, so they were not taken in this pass. A pipeline stage in the multiplier was not taken either, since the lane's schedule reads each product two cycles after its operands load.

Project checks on the R11 netlists
----------------------------------

``make scan-shift`` passed on both final netlists: four chains of 1,550 and 1,551 flip-flops, 500 patterns each, with no mismatch and no unknown. ``make clock-tree`` passed: insertion 3.141 ns and skew 0.408 ns at slow, 1.373 and 0.142 ns at fast, ``res_clk`` data valid 13.17 ns before the edge and held 3.05 ns, ``rg_clk`` 27.88 and 3.60 ns. ``make flat-timing`` read, with sign-off's extraction of both levels::

    mode   corner  clocks      setup WNS  setup TNS  hold WNS  hold TNS
    func   slow    propagated  0.07       0.00       0.14      0.00
    func   fast    propagated  2.67       0.00       0.04      0.00
    shift  slow    propagated  -0.04      -0.04      0.14      0.00
    shift  fast    propagated  5.76       0.00       0.04      0.00

Every row of the budget sheet agrees with the flat run at both corners but the tester's outputs in shift at slow (``rg_data[0]``, 9.962 ns against 10.0). The partition's port budgets miss: 75 outputs and 1 input take more than 2.0 ns outside the partition at slow (``fit_tau[1]`` 5.15 ns, ``wave_data[25]`` 2.03 ns).
