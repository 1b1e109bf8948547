raintree integration notes
==========================

raintree is handed over as a complete die of 2,570.4 um square with its own ring of 66 pads, a seal ring and fill. The retracker partition ``retrack`` is merged into the chip's GDS, so you place and bond one die and need no other block. You also get the netlists, parasitics and constraints of both levels for timing and simulation at the board or package level, and the abstract and timing views of ``retrack`` in case the partition is reused.

These notes describe release 1.3, run R23 (``make signoff`` at commit 6e70fc8 from an empty build folder). Release 1.3 mends three faults of the core: a gate that starts at the sample after the previous gate's last one, a ``GATE`` that meets a fit's gate update, and the ADC receiver reset, which now clears the receiver synchronously to ``adc_clk`` (see the interface, ADC link, Range-gate port and Resets). The top is laid out from that RTL, with no ECO. The partition ``retrack`` is unchanged and is signed off: it passes the release bars too (``SIGNOFF PASS`` in its sign-off and release runs). The top ends ``SIGNOFF OPEN`` on one item, a fault of the sign-off command, so the chip is not signed off. The open items are listed under Known misses below.

Views and corners
-----------------

``make handoff`` copies the views from the flow's final databases and from each level's sign-off run into ``build/handoff``, and writes ``build/handoff/MANIFEST``. Its lines give the SHA-256 checksum, the size in bytes and the name of every file, after a header (lines starting with ``#``) that names the commit, the build folder and each level's sign-off run with its verdict. It copies files that the flow and sign-off have already written, and converts only the units of the timed constraints. Run it after ``make signoff``::

    make handoff

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff``
     - Content
     - Taken from
   * - ``gds/raintree.gds``
     - the chip, with ``retrack``, seal ring, Activ fill and metal fill
     - ``build/raintree/final/6_final.gds``
   * - ``lef/retrack.lef``
     - abstract of the routed partition, with the antenna areas of its pins
     - ``build/retrack/final/retrack.lef``
   * - ``lib/retrack_slow.lib``, ``_typ``, ``_fast``
     - timing model of the routed partition with its extracted parasitics, one corner a file
     - ``build/retrack/final/``
   * - ``netlist/raintree.v``, ``netlist/retrack.v``
     - final netlist of each level, ``retrack`` instantiated in the top by name
     - ``build/raintree/final/6_final.v`` and ``build/retrack/final/6_final.v``
   * - ``spef/LEVEL_CORNER.spef``
     - parasitics of each level at each corner
     - ``build/signoff/LEVEL/parasitics/``
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - constraints of each level and mode as the sign-off timing read them, one corner a file
     - ``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``
   * - ``sdc/source/``
     - the committed constraint files, with the reason for every exception
     - ``constraints/``

The top is placed and routed with the abstract of the clocked partition (``build/retrack/views_cts/retrack.lef``). On the reference build it has the same pins and obstructions as ``lef/retrack.lef``. Each input pin of the abstract carries the gate area (``ANTENNAGATEAREA``) of the cells that it drives inside the partition, and each pin the diffusion area (``ANTENNADIFFAREA``) of its drivers and diodes, so an antenna check and repair at the top sees the partition's gates. The top's own repair uses them. The abstract carries none of the metal inside the partition, nor the layer at which a driver inside it joins a net, so the top also stands an antenna diode (``sg13g2_antennanp``) beside each of the partition's input pins and beside each gate that its outputs drive, and beside each SRAM input (``flow/diodes.tcl``). An integrator routing to the partition from its LEF needs the same diodes.

Use the SDC files under ``sdc/`` for timing. They name every object, so they need neither the checkout nor the sign-off command. The sign-off timing writes them with loads in fF and no unit, while every Liberty file in use is in pF, so ``make handoff`` converts the loads to pF and adds ``set_units -time ns -capacitance pF``. It stops on any other capacitance that it would have to convert. Read the SDC before the SPEF, because a load set after the parasitics is timed wrongly until they are read again. The files under ``sdc/source`` are read from the root of the checkout, and those of ``retrack`` source the sign-off command's Tcl procedures for port budgets (``/opt/signoff/sdc.tcl``), so they serve as the record of intent. In the partition's files the port delays count from a reference register's clock pin, which moves with the corner. The top's files are the same at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core supply
     - Pad supply
     - Temperature
     - Wires
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 3.0 V
     - 125 C
     - maximum RC
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 3.3 V
     - 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - 3.6 V
     - -40 C
     - minimum RC

``FLOW_BUILD`` names another build folder, ``HANDOFF_DIR`` another output folder, and ``HANDOFF_RUN_raintree`` and ``HANDOFF_RUN_retrack`` another sign-off run of one level.

The pad list (edge, order, coordinates, port, drive and supply of every pad) is in the raintree pad list, and the lead of every pad in the 68-lead flat pack is in the raintree bond diagram. Regenerate both with ``make pad-list`` and ``make bond-diagram`` from each new final database.

Tables after power-up
---------------------

The target stops with exit status 2 and writes nothing when any input is missing, and it lists every missing file. It also stops when a level's final netlist differs from the netlist that its sign-off run exported from the layout, because the parasitics and timed constraints would then belong to another layout. Cells without connections (pad fillers, corners and supply pads) are left out of that comparison, since the sign-off export drops them. ``make handoff-test`` runs the target on an empty build folder and passes only when it fails in this way.

On the build of run R23 (release 1.3), ``make handoff`` wrote 31 files (414.6 MB) and ``MANIFEST``, with the verdicts OPEN for the top and PASS for ``retrack``. It ran in the checkout that had run ``make signoff``, after that checkout had taken commit be772e2, which changes only a make rule and documents. Earlier releases wrote the same 31 files.

An earlier build shows the check on the netlists at work. On the reference build of run R10 the full sign-off run of the top had exported the layout that it started on, which lacked three antenna diodes of the final database, and ``make handoff`` stopped::

    handoff: raintree: differs in 'sg13g2_antennanp ANTENNA_131 (.A(clknet_leaf_0_core_clk));'
    handoff: ERROR /var/cache/raintree/build-b/raintree/final/6_final.v is not the layout that /var/cache/raintree/build-b/signoff/raintree extracted and timed (3 lines differ)

Pads and supplies
-----------------

Every edge carries one core pair (``VDD``, ``VSS``) and one pad pair (``IOVDD``, ``IOVSS``) near its middle. The pad order is in ``flow/raintree/pads.txt``, which lists the south and north edges from west to east and the west and east edges from south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in ring order
   * - west
     - ``clk``, ``adc_clk``, ``adc_frame``, ``adc_data[0]`` to ``[4]``, supplies, ``adc_data[5]`` to ``[11]``
   * - south
     - ``prf_sync``, ``rg_data[0]`` to ``[5]``, supplies, ``rg_clk``, ``rg_strobe``, ``rg_data[6]`` to ``[11]``
   * - east
     - ``res_data[0]`` to ``[3]``, ``res_clk``, ``res_valid``, supplies, ``res_data[4]`` to ``[7]``
   * - north
     - ``status``, ``scan_en``, ``test_mode``, ``rst_n``, ``cmd_clk``, supplies, ``cmd_valid``, ``cmd_data[0]`` to ``[3]``

There are two supply domains. The core domain (``VDD``, ``VSS``, 1.2 V nominal) feeds the standard cells, the SRAMs and ``retrack``, whose grid joins the top's on its TopMetal1 pins. The pad domain (``IOVDD``, ``IOVSS``, 3.3 V nominal) feeds the pad ring. The four pads of each net are joined on chip, the core pads through the core ring on TopMetal1 and TopMetal2 and the pad supplies through the pad ring, and you connect all four of each net on the board. The static drop is shared between the levels, 2% of the supply at the top and 1% in ``retrack``.

Inputs use ``sg13g2_IOPadIn``. Every output, the forwarded clocks included, uses ``sg13g2_IOPadOut16mA``, so that a clock and its data see the same pad delay into the board's 10 pF. The port functions are in the raintree interface, Ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source
   * - ``clk``
     - west, the southmost pad, next to the southwest corner
     - 120 MHz (8.333 ns), 25 MHz in scan shift
     - the board's oscillator
   * - ``adc_clk``
     - west
     - 25 MHz, data on both edges
     - the ADC, asynchronous to ``clk``
   * - ``cmd_clk``
     - north
     - 25 MHz
     - the host, asynchronous to ``clk``
   * - ``res_clk``
     - east, output
     - 60 MHz
     - ``clk`` divided by 2 on chip, forwarded with ``res_data`` and ``res_valid``
   * - ``rg_clk``
     - south, output
     - 30 MHz
     - ``clk`` divided by 4 on chip, forwarded with ``rg_data`` and ``rg_strobe``

The data of both forwarded ports change at the falling edge of ``clk`` that follows a rise of their clock, and the receiver captures them at the next rise. The windows at the pins are derived in Interface budgets, Forwarded outputs. In the constraints the divided clocks are ``res_clk_div`` and ``rg_clk_div``, defined at the output pads' core pins, and ``res_clk`` and ``rg_clk`` are generated from them on the ports.

In test mode a clock multiplexer replaces ``adc_clk`` and ``cmd_clk`` with ``clk``. Hold both pins low while ``test_mode`` is high.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` must be tied low in normal operation. With both high, ``clk`` shifts four scan chains. Chain n enters at ``adc_data[n]``, runs through the partition from ``scan_in[n]`` to ``scan_out[n]`` and then through the top's flip-flops, and leaves at ``res_data[n]`` for n from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Pin
     - In shift
   * - ``test_mode``, ``scan_en``
     - high
   * - ``rst_n``
     - held high, pulsed low on the return to normal operation
   * - ``clk``
     - shift clock, 25 MHz
   * - ``adc_data[3:0]``
     - scan in, driven 3 to 7 ns after the rising edge of ``clk``
   * - ``res_data[3:0]``
     - scan out, strobed 30 to 34 ns after the rising edge of ``clk``
   * - ``adc_clk``, ``cmd_clk``
     - low

The chains end on the falling-edge ``res_data`` flip-flops, and each chain shifts in two cycles fewer than it has flip-flops (see raintree verification, Scan shift). On the netlists of the first routed pass the chains held 1,541, 1,543, 1,542 and 1,543 flip-flops and shifted in 1,539, 1,541, 1,540 and 1,541 cycles. The shift has not been simulated on the netlists of the current pass. The tester's budget is derived in Interface budgets, Scan shift. No capture patterns are delivered.

In test mode every domain reset follows ``rst_n`` directly and the command resets are masked, so a shift cannot clear its own chains.

Reset and start-up
------------------

The tables have no defined content after power-up and keep it through every reset, so the host must load them before the first echo.

1. Tie ``test_mode`` and ``scan_en`` low and run ``clk``, ``adc_clk`` and ``cmd_clk``.
2. Hold ``rst_n`` low for at least 200 ns. That covers two cycles of the slowest clock and the reset synchronizers of every domain.
3. Release ``rst_n``. Each domain leaves reset through its own synchronizer, and the command link takes its first nibble at the third rising edge of ``cmd_clk``.
4. Load the twiddle, erf and decay tables, each between a ``RESERVE`` and a ``RELEASE``, with ``TABLE`` sent only once ``status`` is high.
5. Write the registers and set ``run`` in ``CTRL``.

The reference model (``model/raintree_model/tables.py``) computes the table contents that verification uses. The datapath and ADC receiver resets that a command can request, and what each keeps, are given in the raintree interface, Resets and Table loads.

Measured latency
----------------

From the last sample of an averaging period to the new gate on the pads, the specification allows at most 24,000 ``clk`` cycles (200 us at 120 MHz), so that the gate reaches the next echo at an echo rate of 4.5 kHz (222 us). The testbench's ``workload`` run measures it from the last ADC sample of each fitted period to the gate update seen on ``rg_*``, and prints ``FIGURE latency_cycles`` and ``FIGURE echo_cycles``. In this run the last two fits take all ten Newton steps, which gives the longest latency.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Echo time
     - Latency
     - Latency against 24,000 cycles
   * - RTL, commit cc7a57b
     - ``designs/raintree.json``
     - 5,475 cycles, 45.62 us
     - 19,070 cycles, 158.9 us
     - 79.5%
   * - RTL, commit 4f46178
     - the RTL of both reference netlists
     - 5,475 cycles, 45.62 us
     - 19,070 cycles, 158.9 us
     - 79.5%
   * - both final netlists, commit 775803c
     - ``raintree`` of run R10 and ``retrack`` of run R8, in ``/var/cache/raintree/build-b/LEVEL/final/6_final.v``
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R14
     - ``raintree`` and ``retrack`` of run R14 (RTL of commit 8bc46f4), ``build/LEVEL/final/6_final.v``
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R15
     - the same netlists, rebuilt by release 1.0's ``make signoff`` at commit 20b5617
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R18
     - release 1.1's netlists (the top of run R17, the partition of R15), with the bench's fit timing check, at commit daff5b1
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R20
     - release 1.2's netlists (the patched top, the partition of R15), at commit 401084b
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R23
     - release 1.3's netlists, at commit 6e70fc8
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%
   * - both final netlists, run R25
     - the netlists with the antenna diodes at the macros' pins and the top's slew buffers, at commit 50effac
     - 5,474 cycles, 45.61 us
     - 19,069 cycles, 158.9 us
     - 79.5%

The longest latency leaves 63 us of the 222 us echo period at 4.5 kHz. Fits that end after four steps took at most 11,554 cycles (96.3 us) on the RTL and 11,552 on the netlists.

The RTL runs were made with ``python3 tests/bench/run_bench.py --only workload --threads 2``, at commit 4f46178 in an export of that commit. The first netlist run was made with::

    make workload-gates FLOW_BUILD=/var/cache/raintree/build-b

and the run on R14's netlists with ``make workload-gates`` in the build folder of the checkout that ran ``make signoff`` (1,762 s wall on three threads), again on R15's netlists at commit 20b5617 (1,527 s), and on R18's at commit daff5b1 (1,793 s, beside the layout and sign-off runs), on R20's at commit 401084b (1,712 s, beside both release runs), on R23's at commit 6e70fc8 (1,760 s, beside the top's sign-off and then both release runs), and on R25's at commit 50effac (1,844 s, beside the end of the top's sign-off and the project's checks).

``make workload-gates`` builds the bench with Verilator on the top's final netlist, the partition's final netlist in place of its RTL, and the kit's cell, pad and SRAM models, and runs ``+test=workload``. It then reads the log with ``scripts/performance.py``. ``GATES_TOP``, ``GATES_BLOCK``, ``GATES_DIR`` (default ``build/gates``) and ``GATES_THREADS`` (default 3) change its inputs, output and build jobs. The simulation itself runs on one thread. On the reference netlists the build took 311 s and the run 1,273 s, 26 minutes in all, with a peak of 3.5 GB. ``make workload-gates-test`` gives it netlists that do not exist and passes only when it stops with exit status 2. Both test targets run in ``make ci``.

The script rewrites the kit's cell models into ``build/gates/models``. Verilator ignores specify blocks, so the ``delayed_*`` nets of the timing checks are tied to their pins. Every flip-flop output also gets 0.5 ps. A build without that delay failed the bench on the FFT's output (``ERROR period 0: 260 of 512 bins differ``), most likely because an SRAM or a clock gate's latch took a flip-flop output of the same edge, and the cause was not traced further. A delay of 0.1 ns, as in the scan shift simulation, trips the bench's 1 ps check on the launch edges of ``res_*`` and ``rg_*``.

Sign-off's gatesim check runs the whole workload too, on each level's netlist with the other level as RTL and with cell models built from Liberty, from three random starts and from all ones. On the reference build it gave 5,474 to 5,475 and 19,070 to 19,072 cycles at both levels, the second random start giving the higher latency. The top's figures there come from the layout of R9, which that run exported. The netlist run above is the only one with both levels in gates at once. No run has timing, so the figures are cycle counts of the logic alone.

Known misses
------------

This list stands for run R23. ``signoff/pending`` holds the first row, with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Miss
   * - ``raintree:routing:top_layer``
     - a fault of the sign-off command (version 1.6d), which counts the bond pads' TopMetal2 pins of the 50 signal pads as signal wiring above Metal5. ``scripts/check_routing.py``, which ``make signoff`` runs on each level's routed database, stands in, and found no signal wire or via above Metal5 and every signal pin there on its own pad. The top's sign-off therefore ends ``SIGNOFF OPEN``, and its release run fails on this row alone.
   * - the partition's ECO
     - one pass only, because the second pass's repair session crashes in OpenROAD (signal 11 in ``GlobalRouter::addDirtyNet``). The partition signs off after the one pass.
   * - mutant 19 of the partition under load
     - sign-off proves it equivalent under a fixed limit of 20 s of CPU time, and the proof needs 15.6 to 20.7 s of it with the machine to itself. When it stays undecided the partition's mutants check counts 25 of 30 against 26. ``make signoff`` signs off one level at a time once both stand to GDS. Start the release runs and ``make workload-gates`` only after it ends.

Figures outside sign-off
------------------------

Four figures of the requirements are not judged by the sign-off command, and the repository measures them with its own scripts. Run them after ``make signoff``::

    make figures

The target copies each level's floorplan database and its final database (the detailed placement while no final database exists) into ``build/figures``, runs the four scripts and writes ``build/figures/summary.txt``. Each script prints a ``PASS`` or ``FAIL`` line for every judged figure and exits with 0 when all pass, 1 on a miss, and 2 when an input is missing, unreadable or from another run. ``make figures-test`` runs each script on the inputs in ``tests/cases/figures``, once on a good input and at least once on a bad one, and expects the exit status and the line that names the fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script
     - Reads
     - Limit
   * - utilization of each level
     - ``scripts/utilization.py``
     - both levels' floorplan databases, and their final databases for information
     - 52% within 2 points (50.0% to 54.0%) for each level
   * - static drop
     - ``scripts/ir_share.py``
     - ``report.json`` and ``ir/NET.voltage.csv`` of both sign-off runs
     - 2% of the supply at the top, 1% in ``retrack``, 3% for the two added
   * - strap and via current
     - ``scripts/strap_current.py``
     - ``ir/NET.current.csv`` of each run, the database that the run read, the technology LEF
     - ``DCCURRENTDENSITY`` of each layer
   * - echo time and latency
     - ``scripts/performance.py``
     - a bench log of the workload
     - the goals of ``signoff/raintree.limits.toml``, 6,000 and 24,000 cycles

Cell area counts every standard cell except fill and decap cells, and macro area counts the SRAMs. The chip's utilization replaces the outline of ``retrack`` in the top by the partition's own cells and SRAMs, and only that figure is judged.

Each level is held to the utilization at its floorplan, where its core is sized. Cell area counts every standard cell except fill and decap cells, and macro area counts the SRAMs. Pad, corner and filler cells and bond pads are not counted, and an instance of any other class stops the script.

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Area
   * - ``retrack``
     - its cells and SRAMs
     - its own core
   * - ``raintree``
     - its own cells and SRAMs, without ``retrack``
     - its core less the partition's footprint

The footprint is the outline of ``retrack`` extended to the north and east core edges where it stands within ``PARTITION_CLEARANCE`` plus 4 um of them (a row, since its corner is rounded to the row grid), because those channels are kept free for the pad nets beside the partition. The clearance and both targets (``CORE_UTILIZATION``) are read from each level's ``physical.mk``. A figure is rounded to one decimal before it is compared, so 50.0% and 54.0% pass and 49.9% and 54.1% fail. The ``core size`` line of ``scripts/check_floorplan.py`` holds the same rule, and you can run it alone on a database or DEF::

    scripts/check_floorplan.py raintree --core-size-only --floorplan build/raintree/2_floorplan.odb

The chip figure counts the cells and macros of both levels, ``retrack`` by its own content, over the top's core. It is printed but not held, because the clearance channel and the partition's margin around its own core hold no cells. The script prints both areas and the points that they take at the target. With ``--top-final`` and ``--partition-final`` it also prints each level's figure on its final database over the same area, which grows by scan, the clock tree and repair.

Each level's sign-off run analyses its own grid with ideal sources, so the drops add. ``ir_share.py`` adds the top's worst drop at the supply pins of ``u_core/u_retrack`` to the partition's worst drop on the net of the same name. A power net is measured from the supply and a ground net from 0 V.

``strap_current.py`` finds every segment of ``NET.current.csv`` in the database and divides its current by the wire's width, or by the cut count of each via layer that it crosses, against the layer's limit. Segments inside the supply pins of cells and macros are reported on ``NOTE`` lines and not judged, and a segment on no wire, pin or via of its net stops the script.

``performance.py`` reads the sign-off run's workload log, else that of ``make bench``, else that of the bench runner, only from a run that ended in ``BENCH PASS``, and converts cycles to time with the period of ``clk`` in the limits file.
