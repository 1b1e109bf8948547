Runs R16 and R17: antenna areas at the partition's edge and clk through the clock muxes
======================================================================================

Both runs rebuilt the top from its floorplan on the partition of R15, whose routed netlist and DEF they left byte for byte as they were. They were made in one build folder under /var/cache from the flow of commits 0a3f07f and aecb8fa, with the RTL of commit 8bc46f4. The partition's sign-off in that folder, with the chip bench of commit e764867, ended ``SIGNOFF PASS``.

Antenna areas on the partition's abstract
-----------------------------------------

The abstract that OpenROAD writes gives the partition's pins no antenna areas, so the top's ``check_antennas`` and ``repair_antennas`` saw no gate behind any of the partition's 235 inputs. R15 stood a diode beside every partition pin and beside every gate that a partition output drives, 369 of them on the 322 boundary nets. ``flow/abstract_antenna.py`` now gives each input pin of the abstract the gate area of the cells that it drives inside the partition, and each pin the diffusion area of its drivers and diodes, from the kit's cell views. It fails on a load without areas, and it did so once, on the partition's own diodes, until it counted their diffusion. The routed partition's abstract carries gate areas of 0.18 to 2.90 um2 on 235 pins and diffusion areas of 0.30 to 2.02 um2 on 95 pins. The top's blanket diodes are gone.

``make partition-antennas`` reads the top's check before the global router's repair and the final layout, and lists the boundary nets:

.. list-table::
   :header-rows: 1

   * - Run and state
     - Nets over the ratio in the top
     - Boundary nets over the ratio
     - Diodes on the 322 boundary nets
   * - R15, final layout, read with the new abstract
     - 0
     - 0
     - 369 (one beside every pin)
   * - R17, global route before repair
     - 143
     - 0
     - none yet
   * - R17, final layout
     - 0
     - 0
     - 20, placed by the repair

No boundary net was over the ratio before the repair, but the global router's repair works to a margin of 20%, and it and the later rounds after detailed routing protected 20 boundary nets that came near it (``wave_data``, ``tbl_wdata``, ``cfg_conv_tau``, ``fit_emax[1]`` and ``scan_out[3]`` among them). The sign-off command's antenna check passed on the top of R17.

clk through the clock muxes
---------------------------

The flow timed clk behind the ADC and command clock muxes as two clocks generated at the muxes' inputs. R16 first false-pathed every functional data pin of the flip-flops for them, on the reading that in shift every flip-flop takes its scan input. Its top reached global routing at -0.38 ns, on ``scan_out[3]`` of the partition into ``u_adc_rx/i_capture[0]`` at a falling edge, half a clk period where the shift period gives 20 ns. The flow now gives paths on clk to and from these flip-flops four clk periods, as it does ``scan_en``. R16's top then reached sign-off, which failed two items:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.2795 ns (at least 0), u_core/u_adc_rx/write_gray[1]$_DFF_PN0_/Q
        to u_core/u_echo_queue/write_bit[1].u_sync/meta$_DFF_PN0_/D; 3 of 5092 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_track/_1593_/A 2.771 ns (at most 2.507)

So sign-off's shift mode holds every flip-flop's data pin to hold on clk, and the functional paths between the muxed flip-flops and the rest do exist in a mode. A session of the flow on R16's routed top showed why the flow had missed them. With the fast corner alone, the capture of the generated ADC test clock at ``u_adc_rx/gate_bit[0].u_sync/meta`` is required at 0.97 ns, and with both corners loaded at 1.91 ns. The generated clocks took the slow corner's latency at the fast corner too, so hold repair padded false misses into the muxed flip-flops and saw real ones out of them 0.9 ns too late.

R17 lets clk reach the muxed flip-flops as clk itself, with false paths between clk there and the port clock that it replaces. Its flow reads the same hold on ``write_bit[1].u_sync/meta`` (-0.29 ns) with one corner or two, and repaired it. Each level's final report is now timed one corner a session, with the extraction's capacitance read 12% higher at slow and 12% lower at fast, as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - R17
     - Flow's final report
     - Sign-off
   * - top, setup at slow
     - +0.18 ns, ``u_fifo/word_valid`` to ``u_regs/conv_sigma[2]``
     - +0.178 ns, the same path
   * - top, hold at fast (shift for sign-off)
     - +0.05 ns, ``u_fifo/storage[4][15]`` to ``u_fifo/word[15]``; 0.00 on paths from ``scan_en``
     - +0.051 ns, the same path
   * - partition, setup and hold
     - +0.04 ns and +0.03 ns
     - +0.043 ns and +0.029 ns (R15's layout)

Sign-off holds ``scan_en`` by case analysis in both modes, so the flow alone times it as the tester's input. Before the capacitance was scaled, the flow read the top's setup 0.14 ns and the partition's 0.2 ns better than sign-off.

The hold delay chains of the top, counted by ``scripts/hold_cells.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells in the top
     - Chains in the command FIFO
     - of which into scan inputs
     - FIFO ``word`` endpoints, worst setup at slow
   * - R15
     - 869
     - 243
     - 40
     - +0.139 ns (``word[27]``, sign-off's worst path)
   * - R17
     - 650
     - 171
     - 16
     - +0.351 ns (``word[27]``)

The ``word`` figures come from a session of the flow at slow, with the capacitance read as sign-off reads it, on each run's final database. The chains into the FIFO's read multiplexer that remain serve the shift mode's hold on the read paths, which sign-off checks (R17's worst hold in shift, +0.051 ns, is on such a path). They are placed at the clock tree stage, on placement parasitics. R16, which left those paths untimed, showed that they pass routed without any chain (+0.15 ns), so some of the chains are more than routing needs. Repairing hold only from global routing on would be a change of the shared tree stage, and of the partition's layout, so it was left.

R16's two slew misses did not return in R17, whose sign-off passed the electrical checks. Their cause was not traced.
