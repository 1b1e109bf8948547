Clock balance between the levels
================================

Run R4 built the top's tree with the tree builder alone. The flat clock report on its final netlists and parasitics gave 3.76 ns of insertion and 2.48 ns of skew at slow (1.22 ns at fast), against 3.5 and 0.6 ns::

    clk insertion_max 3.757 at u_core/u_res_tx/res_data[5]$_DFF_N_/CLK
    clk raintree pins 1885 insertion 1.281 to 3.757
    clk retrack pins 3874 insertion 3.029 to 3.446
    clk sram pins 10 insertion 1.281 to 3.446

Three causes showed in the tree, read at slow with placement parasitics:

* The tree builder put the SRAMs, the two clock gates of the echo path and the partition's pin on a short macro tree, and the top's registers on a register tree 14 buffer levels deep. The SRAMs were clocked about 1.2 ns before the registers, which also gave the top's worst setup path (the FFT's span mask to the bank0 address, -1.33 ns in R4).
* The partition's registers sit 1.8 to 2.4 ns behind its pin, so they came 0.5 to 0.9 ns after the top's registers.
* The falling-edge flip-flops at the pads hung on the far ends of the register tree, behind a long wire and a 1x inverter, and took the pad's slower falling arc on top (0.6 ns at slow).

The fix is a step of the top's tree stage (``flow/raintree/route/clock_balance.tcl``), after the tree and the trunk:

1. The partition's views now carry the latency from its pin to its registers (``retrack_clock.txt``), measured at slow without derates and with the top's root buffer on the pin.
2. The partition's pin is fed from the end of the trunk through one root buffer.
3. The falling-edge flip-flops at the pads get a net of their own from the trunk, buffered by ``repair_clock_nets``, and their inverters are sized up.
4. Delay cells and buffers are added in front of every other branch, as high in the tree as the sinks below allow, until each sink meets the middle of the partition's register latencies. Two passes run, the second on the arrivals that the first gave.

The step was developed on R4's placed databases, and the flat report on the clocked databases (placement parasitics, ``make clock-tree FLAT_SOURCE=7_cts``) read:

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - R4 tree
     - Balanced, first try
     - Balanced, latencies without derates and with the root buffer
   * - insertion (ns)
     - 3.76
     - 3.56
     - 3.47
   * - skew (ns)
     - 2.48
     - 0.64
     - 0.54
   * - skew at fast (ns)
     - 1.22
     - 0.46
     - 0.49
   * - top sinks (ns)
     - 1.28 to 3.76
     - 3.29 to 3.56
     - 3.08 to 3.41
   * - partition sinks (ns)
     - 3.03 to 3.45
     - 2.92 to 3.46
     - 2.93 to 3.47

The first column is R4's final run with extracted parasitics; the others are estimates after the tree. In the first try the partition's latencies were read with the derates and the partition's own input driver on its pin, which put them about 0.2 ns later than the flat report saw them, and the top's sinks landed at the top of the partition's range. About 200 cells are added, and hold repair after the tree added 955 buffers, against 992 without the balance.

The status output was timed against the ideal ``clk`` edge at its pin, so a later tree made it miss by about 1 ns at the tree stage. Because the host reads it through a synchronizer, it is now bounded from its flip-flop's clock pin, as the asynchronous inputs are.
