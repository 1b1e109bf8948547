raintree verification
=====================

The top-level testbench ``tb/raintree_tb.sv`` checks ``raintree`` at its pins against the reference model. It is written from the raintree interface alone and never looks inside ``dut``. It plays the board: it drives the ADC, the command link and ``prf_sync`` with the timing that the interface gives, applies each gate update at the first ``prf_sync`` pulse after its last word, and reads every byte of the result link and every word of the range-gate port. Every record and every gate update is compared with an expectation that the bench builds itself, so a run passes only when the chip's outputs match exactly.

Running the bench
-----------------

You build and run every run locally with::

    python3 tests/bench/run_bench.py

The script builds the bench with Verilator (``--binary --timing``) from the file list in ``designs/raintree.json``, with the kit's SRAM models (``FUNCTIONAL`` defined) and the small pad, clock gate and multiplexer models in ``tests/bench/models/``. Sign-off builds its own cell models from Liberty, so those files serve local runs only. Logs go to ``build/bench/logs/``. Use ``--only NAME`` to pick runs and ``--no-build`` to reuse the last build. Two runs go in parallel by default (``--threads``).

``--design FILE`` takes the sources from another design file, and its build and logs then go to ``build/bench_NAME/``. The run records use it to show a test failing on an earlier release's sources.

``--corrupt`` copies ``tests/cases`` to ``build/bench/corrupt_cases``, flips one bit of sample 128 of every echo, and runs the bench on that copy. Every run must then print ``BENCH FAIL``, which shows that the comparisons can fail.

Sign-off runs the same bench with ``signoff run signoff/raintree.toml --only design,bench``. Each run is selected by its plusarg, and ``+period_ns`` sets the ``clk`` period.

What the bench drives
---------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Stimulus
   * - ``clk``
     - 8.333 ns, or ``+period_ns``
   * - ``adc_clk``, ``adc_frame``, ``adc_data``
     - 40 ns. I is launched at the rising edge and Q at the falling edge, each valid from 9 ns to 22 ns after its edge. Outside that window the bench drives the inverted word, so a capture on the wrong edge reads other data. ``adc_frame`` is high for the first sample of a gate, and every third echo of a stream carries a second frame pulse at sample 100 that must be ignored. Idle samples are random.
   * - ``cmd_clk``, ``cmd_valid``, ``cmd_data``
     - 40 ns (39.97 ns in ``reset_datapath`` and ``gate_meets_fit``, so that the link drifts against the ADC). Each nibble changes 2 ns to 18 ns after a rising edge, and packets are separated by at least two idle cycles. After ``rst_n`` the first nibble is taken at the third rising edge.
   * - ``prf_sync``
     - one pulse of 110 ns to 300 ns ahead of each echo, held back while a gate update is on the pins and for 30 cycles after it. In ``gate_meets_fit`` only the first echo of a period has a pulse, and in ``gates_back_to_back`` only the first echo under the new gate.
   * - ``rst_n``
     - 500 ns at power-up, exactly 200 ns in ``reset_chip``
   * - ``test_mode``, ``scan_en``
     - 0, except in the ``test_mode`` run, which holds ``test_mode`` at 1 and ``scan_en`` at 0 from power-up. That run holds ``adc_clk`` and ``cmd_clk`` low, launches I at each rising edge of ``clk`` and Q at each falling edge, and drives each command nibble for one ``clk`` cycle.

Tables are loaded through the command link in every run, because their content is undefined after power-up. A twiddle load takes about 10,000 ``clk`` cycles and the erf and decay tables about 20,000 each. The bench keeps track of which decay table is loaded, the linear one or the exponential one of the test vectors.

What the bench checks
---------------------

The bench keeps its own account of the chip. Each echo is tagged with the gate generation in force at its first sample, and a period closes at ``NAVG`` echoes or before the first echo with another tag. The waveform of a period comes from the model's group of the same echoes when one exists. Otherwise the bench adds the single-echo groups in the detector's floating-point format, which lets it check periods with a dropped echo, five echoes, or echoes transformed with two twiddle tables. When a scenario is loaded, the bench checks that its first multi-echo group equals the sum of its single echoes.

Every run checks the following:

* the framing of both record types, and no byte outside a record;
* each waveform record's period number, echo count, PRF count, flags, exponent, tag and 512 bins;
* each fit record's period number, exponent, and, when the period matches a model group fitted with the same fit registers and decay table as the chip held when the period closed, its status, steps, epoch, width, amplitude and noise;
* with ``track`` set, the new gate delay, gain and failure count in each fit record, computed by the rules of the raintree interface (Range and gain loop) from the fit as sent, and the gate update that follows;
* every gate update on ``rg_*`` against the expected sequence of ``GATE`` commands and fits, with exactly three strobed words unless a datapath reset cut it, at least one ``rg_clk`` cycle with ``rg_strobe`` low before the next update, and ``rg_data`` held at the last word between updates, or at 0 after a reset;
* the time from the last sample of each fitted period to the first byte of its fit record and to the third word of its gate update, against the window of the raintree interface (Fit timing), as described under Fit timing below;
* ``status`` rising only for a requested reservation and falling only after ``RELEASE``, and low in reset;
* ``res_clk``, ``rg_clk``, ``res_valid``, ``res_data``, ``rg_strobe`` and ``rg_data`` low as soon as ``rst_n`` falls, and both forwarded clocks still low at the second rising ``clk`` edge after it rises;
* ``res_clk`` at twice and ``rg_clk`` at four times the ``clk`` period, and every change of ``res_*`` and ``rg_*`` at the falling ``clk`` edge that follows a rise of their clock, in a datapath reset too (see Forwarded output windows);
* zeros on ``res_*`` and ``rg_*`` from the first launch edge of a datapath reset to its release, and a record or update that the reset cut not continued after it (see Datapath resets at the ports);
* no output pin X or Z at any sample after reset;
* a watchdog on the whole run, and a time-out on every wait.

The waveform comparison tolerates gaps in ``res_valid`` inside a record.

Runs
----

Sign-off allows twelve runs, so a run can list several tests separated by commas (``+test=gate_timing,gate_meets_fit``), which follow each other from power-up. ``gate_meets_fit`` runs after ``gate_timing`` and ``gates_back_to_back`` after ``buffers_full``. ``--only`` picks every run that lists one of the names given, and fails on a name that no run lists.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - Sustained ``clean16`` echoes, one every 6,000 cycles, with ``NAVG`` 4 and ``fit`` and ``track`` set, until two fitted periods have moved the gate. ``CONV_TAU`` and ``CONV_SIGMA`` are then set to 0, and the stream goes on until two more fitted periods, whose fits run all ten steps (``clean16_tenstep``), have moved the gate. Each fitted update closes the next period early, which is then sent with ``closed_early`` and not fitted. It prints ``FIGURE echo_cycles`` (the longest time from the last sample of a full period to the first byte of its waveform record) and ``FIGURE latency_cycles`` (the longest time from the last sample of a fitted period to the last word of its gate update, over all fitted periods), the longest latency for each step count, and the number of ``res_clk`` cycles with ``res_valid`` low inside records.
     - R4, R6, R7, R8, S1, S4
   * - ``table_reload``
     - The sustained ``ocean`` workload with a ``TABLE`` packet that has no reservation (nothing written, ``table_refused`` in the next record), then a reload of the twiddle table with the Hamming window at the end of the first full period. Echoes that arrive during the reservation wait in the input buffer, and every later period is compared with ``ocean_alt``, including one fit.
     - R3, S2
   * - ``fits``
     - ``zero`` (status 1), ``slow`` (status 3, with its own ``SIGMA_INIT``), ``clean`` (converged) and ``noedge`` (status 1) in that order, with ``ACQ_FAILS`` 2, a negative ``ACQ_STEP``, and ``TAU_REF``, ``LOOP_K`` and ``AGC_TARGET`` away from their reset values. This covers each gain rule after a failed fit, the failure count, the acquisition step and the delay and gain update of a converged fit. Then ``clean_registers`` (every fit register away from reset) and ``slow_bounds`` (status 2 on ``SIGMA_MAX``). A ``GATE`` then sets the gain to 62, and ``zero_floor`` (``PIVOT_FLOOR`` 0, which must act as 1) and ``threshold_sigma`` (``SIGMA_MIN`` 0, which must act as 512) both fail, so the gain rises to 63 and stays there. Last, with ``AGC_TARGET`` equal to its exponent and after a load of the exponential decay table, ``clean_decay`` converges and keeps the gain. Every one of the nine fits must be compared with the model.
     - R4, S3
   * - ``tone``
     - 128 clipping tone echoes in one period with ``NAVG`` 128. The bins saturate without wrapping, ``clipped`` is set, and the failed fit of the clipped period lowers the gain by 2. Then a period of four tone echoes with ``NAVG`` 4 after a ``GATE`` at gain 1, whose failed fit takes the gain to 0 and not below.
     - R5, S3
   * - ``noise``
     - Noise of 1 LSB rms in periods of one, two and three echoes closed by a ``GATE``, then a full period of four that is fitted.
     - R5
   * - ``commands``
     - A ``GATE`` with unused register bits set, writes to seven addresses that have no register (some of them aliases of real ones if the address were decoded short), a twiddle ``TABLE`` that runs past the end of the table and two that start past it, a decay ``TABLE`` that starts past its end, bad opcodes 00, 07 and FF (``bad_opcode`` in the next record only), a ``NAVG`` write inside an open period that applies from the next one, and a ``RESERVE`` of the decay table during a fit. ``status`` must rise only after the fit record, the five-echo period closed during the reservation carries ``not_fitted``, and the period after the reload is fitted again. Three more full periods follow at one echo every 6,000 cycles with ``track`` clear, so fitted periods fill both waveform buffers in turn and each buffer must be released in time for the period after next.
     - R3, S2
   * - ``gate_timing``
     - A gate update and its ``prf_sync`` pulse while the last echo of the old gate is in the FFT. That echo stays in the old period, which closes only after the first new-tag echo has been transformed. Then the eight ``threshold`` echoes in two periods, in which the stage 3 shift of each echo rests on one stage 2 word of exactly +8192 or -8192, once for each bank, part and sign.
     - S1, R7
   * - ``buffers_full``
     - Four echoes 1,300 cycles apart. The fourth starts while two echoes wait in both input halves and is dropped whole, which the PRF count shows. Then a new tag reaches the detector while one waveform buffer is being fitted and the other holds a one-echo period, so that echo is dropped and the next one starts a period.
     - none (raintree interface, Meeting requests)
   * - ``gates_back_to_back``
     - Two echoes 257 samples apart fill both input halves under the first tag, and a ``GATE`` and its ``prf_sync`` pulse move to the next tag. Two pairs of gates 2,500 samples apart follow, each second gate starting in the sample after the last one of the first, and the four echoes must make one exact period. Then three gates 257 samples apart, so that the first is transformed, the second waits and the third fills the first one's half, and a fourth gate in the sample after the third one's last sample, which finds both halves holding echoes not yet taken and must be dropped whole. A last echo completes that period. The run fails unless every gate started at its planned sample.
     - none (raintree interface, ADC link)
   * - ``gate_meets_fit``
     - ``clean16`` periods of four with ``fit`` and ``track`` set and one echo every 5,700 cycles, so that every fit ends when the raintree interface gives (Fit timing). Each period brings new values in ``GATE_HI``, ``GATE_LO`` and ``GAIN_INIT`` and a ``GATE`` word decoded 8 to 22 cycles after the fit's ``fit_done``. The updates of each round must be one of the outcomes of the rules, each sent once with its own values: the ``GATE``'s and then the ``GATE``'s with the loop step, the ``GATE``'s alone when both meet in one cycle, or the loop's and then the ``GATE``'s. The fit record must report the gate in force after the fit's update, a second update must follow the first by 16 cycles, and an update sent in the fit's cycle must keep the fit's window. The run fails unless the rounds reach every decode cycle from 8 to 22 and all three outcomes, and unless every bit of the delay and gain has been sent at 1 and at 0, both over all updates and over the updates that waited behind one not yet started (see GATE sweep over a fit's update).
     - none (raintree interface, Meeting requests)
   * - ``reset_datapath``
     - A datapath ``RESET`` while an echo is captured, another is detected and a ``GATE`` packet follows on the link, then the next echo and the ``GATE`` are checked. A datapath and ADC receiver reset together while a waveform record is on the link and an echo is captured. Then 14 points that sweep the end of an echo across the end of the reset, about one ``clk`` cycle apart. Each echo there may be dropped or kept, but a kept echo must be exact. Last, datapath resets in both ``clk`` cycles of a byte of a waveform record and in each of the 12 cycles of a fit's gate update, each followed by a ``prf_sync`` pulse, a ``GATE`` and an echo whose update and record must come out whole. The run fails unless every cycle was hit (see Datapath resets at the ports).
     - R1
   * - ``reset_adc``
     - An ADC receiver ``RESET`` in mid-echo and mid-period with a register write behind it. The dropped echo leaves a period of the other four, and the written register shows in the next ``GATE``. Then 12 frames placed 200 ns to 640 ns after the ``RESET`` word, 40 ns apart, each under its own gate. A frame inside the reset may be dropped, and the one at 640 ns must be taken.
     - R1
   * - ``reset_chip``
     - ``rst_n`` for exactly 200 ns while an echo is captured, at 16 points from 2 cycles before to 5.5 cycles after a ``GATE`` or ``RESET`` word has been taken by ``cmd_clk``, and at 4 points around the last sample of an echo. After each reset the first packet is taken at the third ``cmd_clk`` edge and shows in the next ``GATE`` update, and at 6 points an echo is checked against the model. At the odd points a ``GATE`` packet starts at the first edge after release, so the chip sees only its last six nibbles and must send no update.
     - R1
   * - ``test_mode``
     - Test mode with ``scan_en`` low from power-up, with ``clk`` in place of ``adc_clk`` and ``cmd_clk``. The tables are loaded at one nibble per ``clk`` cycle, four ``clean`` echoes are captured at one sample per ``clk`` cycle, and the period is fitted and moves the gate. A ``RESET`` of the datapath and the ADC receiver during the second echo must change nothing, because test mode masks the command resets. Every domain then runs on ``clk``, so each fit applies its update in a repeatable cycle. With ``LOOP_K`` 0 and ``AGC_TARGET`` at the period's exponent, a converged fit leaves the gate as it is. A first period of four echoes measures the time from its last sample to the fit's update, and in each later period, started a multiple of four cycles after the last, a ``GATE`` word is placed one cycle later, from 3 cycles before the fit's update to 3 after. The sweep stops at the first period that sends one update instead of two, where the ``GATE`` met the fit's update and won (raintree interface, Meeting requests), and the run fails if none does.
     - R2
   * - every run
     - The ADC launch edges and windows, and the X check.
     - S4

Results
-------

The runs were last made on the RTL listed in ``designs/raintree.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated time
     - Records and updates checked
   * - ``workload``
     - pass
     - 1.64 ms
     - 8 waveform, 4 fit, 5 updates
   * - ``table_reload``
     - pass
     - 1.10 ms
     - 4 waveform, 3 fit, 4 updates
   * - ``fits``
     - pass
     - 3.06 ms
     - 9 waveform, 9 fit, 11 updates
   * - ``tone``
     - pass
     - 6.96 ms
     - 2 waveform, 2 fit, 4 updates
   * - ``noise``
     - pass
     - 0.98 ms
     - 4 waveform, 1 fit, 5 updates
   * - ``commands``
     - pass
     - 1.83 ms
     - 6 waveform, 5 fit, 1 update
   * - ``gate_timing``
     - pass
     - 0.82 ms
     - 5 waveform, 3 updates
   * - ``buffers_full``
     - pass
     - 1.1 ms
     - 4 waveform, 1 fit, 3 updates
   * - ``gates_back_to_back``
     - pass
     - 0.62 ms
     - 3 waveform, 1 update
   * - ``gate_meets_fit``
     - pass
     - 4.14 ms
     - 20 waveform, 20 fit, 39 updates
   * - ``reset_datapath``
     - pass
     - 10.6 ms
     - 57 waveform, 69 updates
   * - ``reset_adc``
     - pass
     - 1.2 ms
     - 12 waveform, 13 updates
   * - ``reset_chip``
     - pass
     - 1.1 ms
     - 6 waveform, 28 updates
   * - ``test_mode``
     - fail
     - 1.52 ms
     - 5 waveform, 5 fit, 9 updates

``test_mode`` failed on the RTL of commit 2e2fdc6, which loads the forwarded outputs only at their launch edges. The ``RESET`` command during the second echo is masked in test mode, yet the four ``rg_clk`` rises after it read ``rg_data`` as 0 instead of the last word of the ``GATE`` update::

    [  149.358 us] ERROR rg_data changed to 000 between updates, expected 024

The clear of the forwarded outputs (``port_clear`` in ``clock_reset``) took the command's reset flag before the test-mode mask. Commit fea1534 masks the flag with ``test_mode`` in that term, and all twelve runs of ``python3 tests/bench/run_bench.py`` pass on it.

The workload gave ``echo_cycles`` 5,475 and ``latency_cycles`` 19,070, against the specification's limits of 6,000 and 24,000. The latency comes from the ten-step fits. The two fits that converge in four steps took at most 11,554 cycles. The plan's budget for ten steps is 19,688 cycles. The twelve runs took 15.7 s of simulation together in the run ``build/mut-g1`` (sign-off's ``rtl_simulation_s``), 17.5 s in ``build/mut-top-g1`` and 19.4 s in ``build/rel-g1``, against 13.6 s in the partition's last sign-off run of R15, all on a machine shared with other jobs. The fit timing check adds a few operations a fit and costs no measurable time: run one after another from the same build options, the twelve runs took 19.3 s and 22.4 s with it and 18.7 s to 22.1 s without it, and the spread comes from the load of the machine. Of the twelve, ``tone`` takes about 4 s and ``test_mode`` about 1 s. With the datapath resets at the ports, ``reset_datapath`` takes 7 s to 10 s, and sign-off's ``rtl_simulation_s`` for the twelve runs rose to 23.8 s to 28.6 s in three sign-off runs of the new bench, against the limit of 40 s. With ``gates_back_to_back`` and ``gate_meets_fit`` it was 26.2 s and 29.7 s in two runs of the design and bench checks, and ``gate_meets_fit`` alone takes about 3 s. With the bit coverage of the queued gate values, which left ``gate_meets_fit`` at 20 rounds, one such run gave 31.4 s on a machine shared with layout runs. The bench builds in about 15 s. ``--corrupt`` makes all twelve runs fail, and ``gates_back_to_back`` and ``gate_meets_fit`` also fail when run alone on the corrupted vectors. In the workload ``res_valid`` never fell inside a record, so the wait for the waveform buffer of R6 was not exercised (see Coverage).

Fit timing
----------

For every fit record and every fit's gate update, the bench predicts the window in which the board samples the record's first byte and the update's third word, as the raintree interface gives it (Fit timing). It counts from the rising ``adc_clk`` edge that takes Q of the period's last sample, adds two ``adc_clk`` cycles and 5,459 ``clk`` cycles, then the fit length, then 24 cycles to the record or 32 to the update. The window is 2 cycles wide for the record and 4 for the update, for the synchronizer and the phase of ``res_clk`` or ``rg_clk``. A record that follows a waveform record must start 4 cycles after that record's last byte, or later if its fit ends later. The fit length comes from line 517 of the group file of the period's model group, which the reference model writes (``fit_cycles``). For a period that matches no model group, the bench takes it from the steps and status of the record, and for status 1 it allows every pivot. The bench measures the ``clk`` period from the pins, because the simulator rounds each half period to its 1 ps step (8.334 ns for ``+period_ns=8.333``), which over 19,000 cycles would move the window by two cycles.

A fit is not timed when its last echo found the FFT busy or the twiddle table reserved, when the previous fit's record started 5,459 cycles or more after the period's write count changed, so that its fit may still have run when the period closed, or when a datapath reset came after the last sample. The bench follows the FFT's queue with the plan's budget of 5,664 cycles an echo. A gate update is not timed when another update ended less than 16 cycles before its window. Each case is printed as a note. In the twelve runs, 53 of the 55 fit records and 30 gate updates of fits are timed. The two records left out are those of ``table_reload`` whose echoes waited through the twiddle reload. ``test_mode`` leaves out the two updates that follow a ``GATE`` update by 16 cycles, and the updates of its sweep, which may be lost to a ``GATE``. ``gate_meets_fit`` times the fit's update in the rounds where it comes first or meets the ``GATE``, and holds the others to 16 cycles after the ``GATE``'s update. ``commands`` and ``buffers_full`` fit with ``track`` clear, so their fits send no update. ``workload`` fails unless it times at least four records and four updates.

The check was seen to fail on mutant 109 of the partition's draw in the run ``build/mut-g1`` (the solver's ``running`` flag inverted after each issue, so that the solver issues at most every second cycle and each step takes 1,268 cycles instead of 1,253). ``table_reload``, the first run that fails, reports::

    ERROR fit record of period 0: first byte 19207.68 cycles after the last sample, expected 19057.60 to 19059.60 (10 steps, status 3)
    ERROR fit of period 0: gate update 19216.68 cycles after the last sample, expected 19065.60 to 19069.60

Forwarded output windows
------------------------

The functional constraints time ``res_*`` and ``rg_*`` with multicycle paths, which assume that each output changes only at the falling ``clk`` edge that follows a rise of its forwarded clock. Four assertions in the bench hold every run to that assumption. Each is evaluated at that launch edge, before the output flip-flops switch, against the time of the last change at the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Assertion
     - Exception in ``constraints/raintree.sdc``
     - Fails when the outputs changed
   * - ``res_setup_window``
     - ``set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $res_outputs``
     - after the previous launch edge and before the ``res_clk`` rise that captures them
   * - ``res_hold_window``
     - ``set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $res_outputs``
     - at or after a ``res_clk`` rise and before the next launch edge
   * - ``rg_setup_window``
     - ``set_multicycle_path 4 -setup -start -from [get_clocks clk] -to $rg_outputs``
     - after the previous launch edge and before the ``rg_clk`` rise that captures them
   * - ``rg_hold_window``
     - ``set_multicycle_path 3 -hold -start -from [get_clocks clk] -to $rg_outputs``
     - at or after an ``rg_clk`` rise and before the next launch edge

The checks hold from power-up on, in a datapath reset as everywhere else, and pause only while ``rst_n`` is low. ``rst_n`` clears the outputs and stops both forwarded clocks without a clock edge, so its fall counts as a launch edge, and nothing may change again before the first launch edge after the ``clk`` domain has left reset. At power-up ``rst_n`` starts low with no fall, and a register with an asynchronous reset takes it in the RTL only at its first clock edge, from whatever state the simulator gave it. The bench therefore judges nothing until the second rising ``clk`` edge, and the release of the power-up reset counts as the launch edge. Without that, the partition's sign-off of run R19 failed every gate-level run, with the top as RTL from a random start (``res_data or res_valid changed at 4.167 ns``, and ``res_clk`` rising at 4 ns while ``rst_n`` was low). The retrack constraints have no multicycle or false path, and the other exceptions of ``constraints/raintree.sdc`` are on asynchronous inputs or between asynchronous clocks, so they have no assertion here.

Each assertion was seen to fail once in ``workload`` on a deliberately wrong check, made as a temporary edit of the bench and then reverted:

.. list-table::
   :header-rows: 1

   * - Temporary edit
     - Assertion that fired
   * - the ``res_*`` launch edge taken as the falling edge with ``res_clk`` low
     - ``res_hold_window``, at 464.46 us
   * - the ``rg_*`` launch edge taken as the second falling edge after the ``rg_clk`` rise
     - ``rg_hold_window``, at 86.94 us
   * - a change at the previous ``res_*`` launch edge counted inside the setup window
     - ``res_setup_window``, at 464.46 us
   * - a change at the previous ``rg_*`` launch edge counted inside the setup window
     - ``rg_setup_window``, at 86.94 us

Release 1.1 cleared ``res_valid`` and ``rg_strobe`` just after the rising ``clk`` edge at which a datapath reset asserted, and the bench let a change within 30 cycles of a ``RESET`` word pass outside the windows, as a listed miss. The RTL of commit 2e2fdc6 loads the outputs only at their launch edges and takes the datapath reset there as a clear, so the bench holds every change to the windows. The run record "Chip bench on release 1.1's forwarded outputs" shows the bench failing on release 1.1's sources, first with ``res_setup_window`` in ``reset_datapath`` at 398,327.697 ns, and ``python3 tests/bench/run_bench.py`` passes ``reset_datapath``, ``reset_chip`` and ``fits`` on the current sources.

Datapath resets at the ports
----------------------------

A datapath reset starts at the rising ``clk`` edge where its flag sets, a few cycles after the ``RESET`` word has crossed the command FIFO, and lasts 18 cycles with its release. From the first launch edge after its start to its release, every launch edge loads 0 into ``res_valid``, ``res_data``, ``rg_strobe`` and ``rg_data``, so a byte or word launched before the reset stays on the pins through the rise that captures it. The bench checks this at the pins:

* The first launch edge at which a byte of a record in progress, a word of an update or a nonzero ``rg_data`` between updates turns to 0 is the reset's first launch edge at that port. Every launch edge of the port from there to 18 cycles after the launch edge before it must load zeros.
* A record with more than 30 bytes to go when the ``RESET`` word is taken must be cut within 40 cycles of the word, and the next record must start with its header.
* An update cut after one or two words is not applied by the board. An update whose third word was launched before the reset is applied at the next ``prf_sync`` pulse, and the chip must count that pulse as a new gate generation, which the tags of the later records show.
* ``rg_data`` stays 0 after the reset until the next update.

The bench drops what a reset cut 40 cycles after the ``RESET`` word. Records and updates that end before the reset starts are checked as usual, and when the record of a fit with known results is cut, the update of that fit is expected but may be missing.

The start of a reset is not seen at the pins, only the launch edge that it clears first, which leaves two rising edges for ``res_*`` and four for ``rg_*``. The bench therefore takes the start as the first rising ``clk`` edge a fixed time after the ``RESET`` word, and narrows that time with every reset that it sees. In ``reset_datapath`` the time lies between 8.67 and 8.96 cycles after the first 16 resets, and it gives the start of 40 of the 43 resets. The time from the last sample of a fitted period to the first ``rg_clk`` rise of its update is narrowed in the same way. The bench uses both to choose the ``cmd_clk`` edge at which each ``RESET`` packet starts, so that the reset starts in the cycle hit least so far, and it shifts each fitted period by up to nine ``adc_clk`` cycles so that such an edge exists. It uses no signal inside ``dut`` to do so.

The cycles are counted from the rising ``clk`` edge after the launch of the byte or of the first word. Cycle 1 of a byte is the edge where ``res_clk`` falls, and cycle 2 is the rise that captures it. A reset in cycles 1 to 4 of an update lets one word through, in cycles 5 to 8 two, and in cycles 9 to 12 all three. Each reset is followed by a ``prf_sync`` pulse, by a ``GATE`` word sent as early as the command link allows, whose update starts about 40 cycles after the reset ends, and by an echo whose last sample falls 110 cycles after the ``RESET`` word. The pulse comes before the ``GATE``'s update, so the board applies an update whose three words came through, and a chip that failed to count it would carry the old tag. The ``GATE``'s update and the echo's record must come out whole. The last run on the current sources hit these cycles:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Datapath resets
   * - byte of a record, cycles 1 and 2
     - 10, 12
   * - gate update, cycles 1 to 4
     - 3, 1, 2, 2
   * - gate update, cycles 5 to 8
     - 2, 1, 3, 2
   * - gate update, cycles 9 to 12
     - 2, 1, 1, 2

The record bytes come from four resets in waveform records and from the fit records that the resets in updates also cut. The updates took 24 fitted periods, and 22 records and 16 updates were cut in the run. While the steering was written, the run failed with ``a cycle of a record byte or a gate update was not hit by a datapath reset`` whenever it stopped short of a cycle.

The checks were seen to fail on copies of the RTL with one change each, made outside the repository:

.. list-table::
   :header-rows: 1

   * - Change
     - First failure in ``reset_datapath``
   * - ``update_sent`` from the word count of ``rg_tx``, cleared by the datapath reset, as in release 1.1
     - ``ERROR period 1: tag 3, expected 0`` at 4,950.717 us
   * - ``rg_data`` kept through the datapath reset
     - ``ERROR rg_data changed to 020 between updates, expected 000`` at 398.594 us
   * - ``res_*`` loaded at every falling ``clk`` edge
     - ``res_setup_window`` at 398,331.864 ns
   * - the result link outside the datapath reset
     - ``ERROR echo after the combined reset: 1 of 2 waveform and 0 of 0 fit records after 20000 cycles`` at 589.861 us

The unit bench ``tests/unit/core/result_tb.sv`` connects ``rg_tx`` and ``res_tx`` as ``raintree_core`` does and holds them to the same rules. Every change of ``res_*`` and ``rg_*`` must fall on its launch edge, and only the fall of ``rst_n`` clears them, with both forwarded clocks, without an edge. A reset in mid-record starts where ``res_clk`` falls, and a sweep over the 12 cycles of a ``GATE`` update checks the words that get through, zeros to the release, and that the next ``prf_sync`` pulse counts a generation only after all three words. You run it with ``tests/unit/core/run.sh``. It fails on the first three changes above.

GATE sweep over a fit's update
------------------------------

``fit_done`` is not seen at the pins. The bench derives it from the period's last sample by the rules of the raintree interface (Fit timing): the first rising ``clk`` edge after the two ``adc_clk`` cycles that follow the edge taking Q of the last sample, then 5,459 cycles and the fit length of the vectors. The loop's update is sent 18 cycles after ``fit_done``. The decode of a ``GATE`` word is taken as the first rising ``clk`` edge a fixed time after the ``cmd_clk`` edge that takes its last nibble, which the interface gives as about 9 cycles. The bench starts from 6 to 12 cycles and narrows that time with every round. An update of the ``GATE`` that comes first puts the decode before the loop's update, one that comes alone puts it in the same cycle, and one that follows the loop's puts it later. A round that no time left can explain fails the run.

The first rounds take the ``cmd_clk`` edge that splits the times left most evenly, and the later ones the edge whose decode cycle is certain and reached least so far. ``cmd_clk`` runs at 39.97 ns, and the last echo of each period can be shifted by up to nine ``adc_clk`` cycles, so that such an edge exists. The sweep runs at least 20 rounds and goes on until every cycle from 8 to 22 after ``fit_done`` has been reached, at most 30 rounds. A round whose decode cycle the time left does not fix counts for none. In the last run on the current sources the time lay between 8.66 and 8.95 cycles after the edge, and 20 rounds reached every cycle from 8 to 22 once or twice. Of these, 14 rounds sent the ``GATE``'s update first, 2 sent it alone and 4 sent the loop's first. In the rounds where the ``GATE``'s update came first, the port started it at ``rg_clk`` rises from 8 cycles before to 4 cycles after the loop's update, taking the rise 12 cycles before its third word. The bench prints these cycles but does not steer the sweep to them, so a run is not sure to reach every one of them. At ``clk`` periods from 8.25 ns to 8.45 ns the sweep took 20 to 22 rounds.

The port keeps a second entry for an update made while the one before it still waits for its first ``rg_clk`` rise, so a round counts as queued when its second update was decoded at least two cycles before the rise that started the first (12 cycles before that update's third word). The rounds alternate the gate values ``2DA55AC3`` (gain, then delay, in hexadecimal) and its complement with one bit swept across them, and while the queued values lack a bit at 1 or at 0, the sweep aims a ``GATE`` behind the loop's update before that update starts, with every missing bit set or cleared. At 8.25 ns to 8.45 ns, 2 to 6 rounds were queued, one of them aimed, and the sweep took 20 or 21 rounds. A copy of the bench that did not count the rounds where the loop's update waits behind the ``GATE``'s needed two aimed rounds and 22 rounds at 8.333 ns.

The run record "Chip bench on release 1.2's input buffer and gate updates" shows ``gates_back_to_back`` and ``gate_meets_fit`` failing on the RTL of release 1.2 (commit 097f175). There a ``GATE`` decoded one cycle before the loop's update gave one update with the loop step added to the ``GATE``'s gate, and one decoded one to three cycles after it gave the ``GATE``'s values twice, or once with the fit record reporting the loop's gate.

Coverage
--------

Sign-off measures line and branch coverage over all twelve runs (``signoff run signoff/raintree.toml --only lock,design,bench,coverage,mutants`` for the chip, and ``signoff run signoff/retrack.toml --only lock,design,bench,coverage`` for the partition in place). The bar is 90% of each, and ``make bench`` runs the chip's check on every landing. The figures before are those of the same commands on the bench of commit 7463473. The figures now come from the runs ``build/mut-top`` and ``build/mut-base`` on commit cc7a57b (see Mutants). The counts fall where exclusions take points out.

With the datapath resets at the ports, ``make bench`` stopped at the failure of ``test_mode`` on the RTL of commit 2e2fdc6 (see Results), so its ``coverage`` and ``mutants`` checks did not run. On the RTL of commit fea1534 and later, which masks the reset flag in the port clear with ``test_mode``, the top's sign-off of release run R20 (commit 401084b) passed ``coverage`` with 99.81% of lines and 99.26% of branches, and ``mutants`` with 27 of 30 caught and 17 of 20 in control logic. The new RTL moves the draw in ``res_tx`` and ``rg_tx``, but the survivors are again the six faults of the chip-level table under Mutants (8, 13 and 25 over all modules, 97, 100 and 103 in control, in that run's numbering).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines now
     - Branches now
   * - ``raintree``
     - 99.42% (1,543 of 1,552)
     - 97.77% (789 of 807)
     - 99.81% (1,552 of 1,555)
     - 99.25% (796 of 802)
   * - ``retrack``
     - 99.30% (710 of 715)
     - 97.36% (369 of 379)
     - 99.59% (722 of 725)
     - 98.41% (372 of 378)

The gain limits of the range and gain loop, a converged fit at ``AGC_TARGET``, and ``PIVOT_FLOOR`` and ``SIGMA_MIN`` below their floors were reached by the new fits in ``fits`` and ``tone``, and a ``GATE`` that meets a fit's update by the sweep in ``test_mode``. The sweep was seen to fail once, with ``no GATE met a fit update in one cycle``, when a temporary edit cut it to its first two ``GATE`` points. Four groups of code that no input reaches are excluded in the sign-off configuration of each level, each with its reason: the default arm of the FFT's state machine, the exponent saturation of the waveform adder, the saturation of the retracker's error term, and the empty buffer of the result link, which at ``LANES`` = 2 never runs dry. Only the saturation of the solver's division and of its 32-bit results stays uncovered, together with the zero base that commit cc7a57b gives a multiply whose target lies above ``R10``. The solver's program never issues such a target, and no vector reaches the saturation (see Mutants). These are the nine points left in ``retrack``.

Partition unit bench
--------------------

The chip bench reaches ``retrack`` only through the pins, where every waveform read returns three cycles after it is asked and the results are read long after ``fit_done``. The unit bench ``tests/unit/retrack/tb_retrack.sv`` drives the partition's own ports instead, and sign-off runs it as an extra bench of the partition (``[[extra_bench]]`` in ``signoff/retrack.toml``). Sign-off counts it for coverage and mutants but not at a release, and its ``bench`` check runs the chip bench alone. The extra bench reads its fits from ``tests/cases/retrack_unit``, the first fitted group of every scenario and six cases of the generator's own, 25 in all, so it runs from a clean checkout. Each fit is compared field by field with the reference model, and a monitor holds the ports to the plan's port table (Internal interfaces) in every cycle:

* The six result ports change only in a cycle with ``fit_done`` high, from the first ``fit_done`` after reset on.
* ``fit_done`` is a one-cycle pulse and comes only during a fit.
* ``idle`` is low from the third cycle after a fit starts until ``fit_done``, and high otherwise.
* The initial estimate reads bins 0 to 511 in order, each step then reads every bin once, and a fit reads 512 (1 + ``fit_steps``) words.
* Each step ends at most 2,048 / ``LANES`` + 256 cycles after its first read.
* Step 1 reads its first bin exactly 1,064 + R cycles after the cycle that takes ``fit_start``, where R is the read latency, and each later step exactly one step length after the one before (1,253 cycles at ``LANES`` = 2), as the plan gives them (Cycle budgets, Fit length). With jitter only the spacing is checked.
* ``fit_done`` comes exactly the fit length after ``fit_start``. The vectors carry the model's length at ``LANES`` = 2 with no read latency, and the bench adds R and, at other lane counts, the difference in step length for each step. With jitter the length must lie between its values at latencies 1 and 7.
* The fit registers take random values from the cycle after ``fit_start`` to ``fit_done``, so a fit matches the model only when they were sampled at ``fit_start``.

.. list-table::
   :header-rows: 1

   * - Run
     - Waveform reads
   * - ``+latency=1``
     - returned in the next cycle
   * - ``+latency=7``
     - returned after 7 cycles
   * - ``+jitter=1 +seed=1``, ``+jitter=1 +seed=2``
     - each returned after 1 to 7 cycles, drawn for every read, in request order, so that some words come back in adjacent cycles

Every run also resets the partition three times in mid-fit with a fit in the first cycle after each reset, holds ``fit_start`` high through a reset, and asks for a fit under ``hold``. A watchdog ends a run that takes more than (cases + 12) times (the fit budget + 1,200) cycles. The four runs took 0.34 s to 0.59 s of Verilator time each in the sign-off run below, about 1.9 s together, against 15.1 s for the twelve runs of the chip bench.

The bench reads the plan as follows:

* "Held from the ``fit_done`` pulse to the next fit" means held until the next fit's own ``fit_done``, so the results may not follow a fit while it runs.
* ``idle`` falls only in the third cycle after ``fit_start``, so a reservation that looked at ``idle`` in the two cycles before would meet a fit. The bench waits three cycles after it raises ``hold``.
* Waveform reads stay within the plan's 1 to 7 cycles. The queue assertion in ``retrack_fetch`` fires at 8.

Each new check was seen to fail. Mutants 96 and 98 below fail the result check (``fit result changed from 0464271a456f410590 to 3464271a456f410590 without fit_done``). Temporary edits of the bench, since reverted, made the other checks fail on the committed vectors:

.. list-table::
   :header-rows: 1

   * - Temporary edit
     - First failure
   * - step limit lowered by 30 cycles
     - ``case 0, cycle 3356: step 1 took 1253 cycles``
   * - reads expected as 512 ``fit_steps``
     - ``case 0, cycle 7083: 2560 waveform reads in a fit of 4 steps``
   * - ``idle`` expected low from the second cycle after ``fit_start``
     - ``case 0, cycle 1040: idle high during a fit``
   * - expected epoch of case 3 in ``tests/cases/retrack_unit/fits.hex`` raised by one
     - ``case 3 tau: got 25637, expected 25638`` in all four runs, and ``tests/unit/retrack/run.sh`` reports that the file differs from the generator's output
   * - a reset sweep every 3 cycles from 30 to 2,400 cycles into a fit (for survivor 28)
     - the watchdog, ``still running after 548064 cycles``, before its limit was raised for the sweep

``tests/unit/retrack/run.sh`` runs the same checks on all 240 fits at ``LANES`` 2, 3 and 4, at latencies 1, 3 and 7 and with both jitter seeds, and the four sign-off runs on the committed subset. The whole script takes about 115 s. The sixth case of the generator's own, the ``slow`` waveform with ``PIVOT_FLOOR`` 60,000, stops its solve at the second pivot, which no scenario does, and gives the length of that ending (2,160 cycles).

The fit length checks were seen to fail on mutant 109 of the run ``build/mut-g1``, by repeating its runs of the extra bench with ``+signoff_mutant=109``. Every run fails in case 0, for example at ``+latency=7``::

    FAIL case 0, cycle 3377: step 2 started 1268 cycles after step 1, expected 1253
    FAIL case 0 took 6111 cycles, expected 6051

Mutants
-------

Sign-off draws mutants at each level, with ``signoff run signoff/raintree.toml --only lock,design,bench,mutants`` for the chip and ``signoff run signoff/retrack.toml --only lock,design,bench,coverage,mutants -j 4`` for the partition, which the chip bench tests in place as ``dut.u_core.u_retrack`` and the unit bench tests alone. Each level must catch 26 of the 30 faults drawn over all modules and 14 of the 20 drawn in control logic. The draw depends on the RTL alone, so a change of a bench leaves it as it is, while a change of the RTL can move it.

Two runs on commit cc7a57b, whose RTL change moved the partition's draw, gave the figures of an earlier draw:

* ``signoff run signoff/retrack.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut-base``, with the unit bench as an extra bench, which took 421 s for mutants.
* ``signoff run signoff/raintree.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut-top``, which took 337 s for mutants and passed.

Three runs followed on the RTL of commit 8bc46f4, after the fit timing check was added to both benches:

* ``signoff run signoff/retrack.toml --only lock,design,bench,mutants -j 4 --out build/mut-g1``, with the unit bench as an extra bench, which took 376 s for mutants.
* ``signoff run signoff/raintree.toml --only lock,design,bench,mutants -j 4 --out build/mut-top-g1``, which took 289 s for mutants. Every run of the chip bench passed with no mutant.
* ``signoff run signoff/retrack.toml --release -j 4 --out build/rel-g1``, for the count with the chip bench alone. A release run refuses ``--only``, and the build folder of this run holds no layout, so every check that needs the layout fails in it, and only its mutant count is used here.

Release run R18 (release 1.1, commit daff5b1) drew the same faults on the same RTL. Its release run of the partition (``signoff run signoff/retrack.toml --release``), which counts the chip bench alone, caught 26 of 30 over all modules and 14 of 20 in control, and passed (``SIGNOFF PASS``). Two runs of the partition that shared the machine with three or four others counted mutant 19 as a survivor (25 of 30), because its proof of equivalence ran out of time, as described below for R13. A run with the machine to itself proves it.

Two more runs of the partition's check on commit df773ea, whose partition RTL is that of commit 8bc46f4, drew the same faults again: ``signoff run signoff/retrack.toml --only mutants -j 4 --out build/mutants`` and the same command with ``--out build/mutants2``. Each took about 470 s. Both counted mutant 19 as a survivor, because its proof stayed undecided within the command's limits (the one-minute load average was 14 to 15 during the second run's proof), and both reported::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    note: control: 70.0% by the design's own bench alone, which is what binds at a release

A release run on the same commit (``signoff run signoff/retrack.toml --release -j 4 --out build/release``) counts the chip bench alone. Its build folder holds no layout, so every check that needs the layout failed in it, and only its mutant count is used here. Its proof of mutant 19 finished at a one-minute load average of about 6, with 9.70 s for the ``dprove`` step, and its mutants check passed in 431 s with 26 of 30 over all modules and 14 of 20 in control. On the same commit ``python3 tests/bench/run_bench.py --threads 4`` passed all twelve runs of the chip bench, with 33.1 s of simulation.

The table gives each level's latest figures and the runs that gave them. The partition's figures are given with the unit bench and, in brackets, for the chip bench alone, which is what binds at a release.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - All modules
     - Control
   * - ``raintree``
     - R23 (release 1.3) and CI on commit 6e70fc8
     - 27 of 30
     - 17 of 20
   * - ``raintree``
     - ``build/mut-top`` and ``build/mut-top-g1``
     - 27 of 30
     - 17 of 20
   * - ``retrack``
     - R18, with mutant 19 proved
     - 26 of 30 (26)
     - 17 of 20 (14)
   * - ``retrack``
     - ``build/mutants`` and ``build/mutants2``, with mutant 19 not proved
     - 25 of 30 (25)
     - 17 of 20 (14)
   * - ``retrack``
     - ``build/release``, with mutant 19 proved
     - (26)
     - (14)

Release 1.3's RTL moved the chip's draw. Its sign-off in run R21 caught 26 of 30, and its one new survivor was a fault of the range-gate queue, bit 14 of the waiting entry's gate held at 0 (survivor 10), since only two rounds of ``gate_meets_fit`` left an update waiting there, both with that bit at 0. Since commit 6e70fc8 the test sends every bit of both entries at 1 and at 0 and fails when it has not, and it catches that fault.

The fit timing check catches mutant 109 of the partition's control draw, the solver's ``running`` flag inverted after each issue, in the chip bench (``table_reload``) and in the unit bench, which brings the chip bench alone to the bar of 14 of 20. Its survivors in control are now 96, 98, 99, 104, 110 and 111, and the unit bench catches the first three. The chip's draw is unchanged, with survivors 8, 13, 24, 97, 99 and 102.

On the RTL of commit cc7a57b the partition missed the bar over all modules, with or without the unit bench. Commit 8bc46f4 gave the solver's multiply target a reset, and the sign-off runs of run R13 on that RTL drew the same faults. Mutant 19 holds ``count[2]`` of the initial estimate at 0 in ``count >= 16``, which cannot change the compare for any count. Its proof of equivalence runs under the sign-off command's fixed limit of 20 s of CPU time, which patience does not change, and needs 15.6 to 20.7 s of it with the machine to itself (the proof log's own time line covers only its last step, about 10 s). One run that shared the machine with three others ran out of it and counted the mutant as a survivor (25 of 30). The partition's last sign-off run of R13 proved it, and caught 26 of 30 with survivors 0, 8, 17 and 28, and 13 of 20 in control with the chip bench alone. Commit cc7a57b changed the base multiplexer of the solver's multiply, and the new draw holds two faults in the write of a lane sum into register ``R9`` of the solver (survivors 0 and 17 below). The program loads lane sums only into ``R0`` to ``R8``, so no input reaches that write, but sign-off's proof stops at its frame limit of 8 and counts both as survivors. No test can catch them. A write port that takes lane sums only for the registers that the program loads would remove them, and that is a change of the RTL.

Run R14 left the RTL as it was, and its sign-off of the partition drew the same faults and caught the same: 26 of 30, and 16 of 20 in control with the unit bench, with survivors 0, 8, 17 and 28 over all modules. Its release run (``signoff run signoff/retrack.toml --release``), which counts the chip bench alone, caught 13 of 20 in control against the bar of 14 (70%) and ended ``SIGNOFF FAIL`` on that bar alone. Run R15 rebuilt the same layout from an empty build folder, and its sign-off and release runs of the partition gave the same counts and the same verdicts.

The control draw of the partition holds mutants 90 to 111, of which 101 and 106 are proved equivalent. Each control fault that the chip bench misses was traced from the fault to the pins (see the table of control faults below). None of them changes what reaches a pin. Mutant 109 changed only the time at which the fit's results reach the pins, by up to 150 cycles, and the fit timing check, which holds that time to the exact figures of the specification, now catches it.

The tests added for coverage caught these four faults at the chip level:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - bit 0 of the even decay memory's write data stuck at 0
     - ``fits``, with the exponential decay table (``clean_decay`` amplitude 22,006 against 22,007)
   * - the test clock input of the ADC clock multiplexer stuck at 0
     - ``test_mode``, where no echo is captured
   * - one bit of the stage 3 shift comparison on bank 1 (imaginary part at -8192)
     - ``gate_timing``, with the ``threshold`` echoes
   * - the buffer release condition of ``period_queue`` for buffer 1
     - ``commands``, with fitted periods in both buffers

Two steps of ``fits`` caught two faults of the partition:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - bit 0 of the position offset of lane 1 inverted, which adds one unit to ``p`` of every odd bin
     - ``slow_start``. With the fault the fit converges in step 8 instead of ending with status 3 after ten steps. Its start width was found with the reference model, with the fault modelled, over start widths from 520 to 4,000, because the fault shows only in a step where ``p`` of the odd bins lies one unit below a multiple of 256 (here the fourth)
   * - the convergence flag set whenever the width passes its test, so that the width test alone decides
     - ``clean_conv_sigma`` (``CONV_SIGMA`` 65535). With the fault the fit converges in step 1 instead of step 3

Four more steps were aimed at survivors and catch none of them, although each one matches the model:

* ``fits`` resets the datapath 120 cycles before the end of a fit, inside its last solve, and then fits the same echoes again.
* ``commands`` rewrites every even decay word in its own ``TABLE`` packet while the decay table is reserved.
* ``noise`` fits a ``clean`` period after its own fitted period, whose solve stops with status 1 at the third pivot, so the solver starts again after a solve that ended early.
* ``noise`` then fits ``low_tone``. Its rises from bin 15 to bin 29 are negative and every later one is 0, so the edge estimate must take bin 30, the first of the tied largest rises, and the record of its status 2 fit shows the start that follows from it. An expected epoch taken from the last tied rise instead made the run fail.

The unit bench catches three control faults of the partition that the chip bench misses. In the run ``build/mut-base`` sign-off names ``+jitter=1 +seed=2`` as the run that caught each of them:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``fit_status`` loaded in every cycle instead of at ``fit_done`` (mutant 96)
     - the result check. The status follows the fit while it runs, and changes from 0 to 3 during the ten-step fit of case 2 after the converged fit of case 1
   * - ``fit_noise`` loaded in every cycle instead of at ``fit_done`` (mutant 98)
     - the result check, in case 1, as the next initial estimate finds its noise
   * - the best rise of the initial estimate updated only between steps (mutant 99)
     - words that come back in adjacent cycles. The edge estimate then changes, and case 0 converges in step 6 instead of step 4 (width 6,560 instead of 6,585)

Sign-off's design check refuses a bench that reaches inside ``dut`` (``bench/inside``), so the chip bench cannot hold the partition's ports itself.

These faults survive over all modules of the partition, and no test can catch any of them, because none of them changes a port of the partition. The reasons of the first three rows were first checked by simulating the partition's ports with the fault on and off over the runs named, and through the unit bench on all 239 fits at ``LANES`` = 2, at latencies 1, 3 and 7 and with both jitter seeds.

A temporary copy of the unit bench, built outside the repository, then checked all five against the partition itself. It drives the mutated partition of sign-off's run ``build/mutants`` and an unmutated copy with the same inputs, and compares every output port of the two but the tied-off ``scan_out`` in every cycle after the first reset. Besides the 25 committed cases and the bench's own resets, it resets the partition at 396 points spread over whole fits (one every 61 to 85 cycles, held for 1 to 17 cycles), 47 to 50 of them while the solver runs, and starts the next fit in the first cycle after each reset. It then fits every case again with ``scan_en`` raised at random in one cycle of five. With mutant 96 it reported differing ports from case 2 on, so the comparison was seen to fail. With mutants 0, 8, 17, 19 and 28, and with the control faults 104, 110 and 111, no port differed in about 5.1 million cycles at a read latency of 3. Mutants 8 and 28 gave the same at latencies 1 and 7 and with both jitter seeds.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Fault
     - Reason
   * - 8
     - the test enable of lane 0's clock gate inverted
     - The lane clock then runs in every cycle. While the gate would be shut, the lane holds no bin in flight, because a pass ends only when every stage bit is clear and a reset clears them, so the extra edges only repeat its free-running products from operands that do not change. Every register that a later bin or the solver reads is written again before it is read. With ``scan_en`` high the fault gates lane 0 by its functional enable, which changes nothing either. The fault stops the chains of the lane in shift, which is simulated on the netlists only (see Scan shift).
   * - 19
     - bit 2 of the bin count of the initial estimate stuck at 0 in ``count >= 16``
     - The fault is equivalent. A 9-bit count is at least 16 exactly when one of its bits 8 to 4 is set, so bit 2 never decides the comparison. Sign-off's proof did not finish in its time.
   * - 28
     - the solver's ``running`` flag not reset
     - The flag stays set through a datapath reset inside a solve, so the solver runs its solve program once more from the first load, on the lane sums that are left. That run ends at most 174 cycles after the reset (the longest in the comparison above). The sequencer waits for the solver only in ``PREPARE`` and ``SOLVE``, which a new fit reaches only after its initial pass of at least 1,024 cycles, so it never sees that run end. The next prepare and solve write every register that the run wrote before any reader uses it, and the prepare clears the failure flag, so the next fit is right and on time. The reset inside the last solve in ``fits`` and the unit bench's resets followed by a fit in the first cycle after reset already test this case.
   * - 0
     - bit 1 of the negative saturation value inverted in the load of a lane sum into ``R9``, which makes it 0 instead of -2^31
     - The program loads lane sums only into ``R0`` to ``R8``, so this write never happens. Sign-off's proof stopped at its limit of 8 frames.
   * - 17
     - bit 19 of the word that a lane sum load writes into ``R9`` inverted
     - As for mutant 0.

The partition therefore reaches the bar of 26 over all modules only when sign-off proves mutant 19, whose proof needs 15.6 to 20.7 s of the command's fixed limit of 20 s of CPU time (see Mutant 19's proof under load). No bench can give it a margin on this RTL, and the design is not changed to remove a survivor, so this stays open. The control count with the chip bench alone stands at the bar of 14 of 20 for the same kind of reason, since its six survivors change no pin (see below).

The chip bench misses six of these seven control faults of the run ``build/mut-g1``. Sign-off ran all twelve runs of the chip bench on each of the six, and every run passed. The reasons follow the fault from the partition's ports to the pins. An eighth fault of an earlier draw, the even decay memory enabled at every decay fetch, is no longer drawn. It reads the even word that the bin before has just read, so it changes no port.

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 54

   * - Mutant
     - Fault
     - Unit bench
     - Reason
   * - 96
     - ``fit_status`` loaded in every cycle instead of at ``fit_done``
     - caught
     - The sequencer's status changes only as a fit ends, so the port changes one cycle before ``fit_done`` and then holds. The tracker takes the status at ``fit_done``, the result link reads it only for the fit record, and ``period_queue`` starts no fit until that record has left, so every pin carries the same status.
   * - 98
     - ``fit_noise`` loaded in every cycle instead of at ``fit_done``
     - caught
     - The port changes when the next fit's initial estimate ends, and after a datapath reset it shows the last noise instead of 0. Only the fit record carries the noise. That record leaves before the next fit can start, and no fit record follows a reset before a new fit has ended.
   * - 99
     - the best rise of the initial estimate updated only in cycles without a new rise
     - caught
     - The initial estimate asks for a bin every second cycle, and the arbiter returns every read of the retracker three cycles after it is asked, so the best rise is one cycle late but is in place before the next bin. Only words in adjacent cycles show the fault. The unit bench also passes with it at a fixed latency of 1 or 7 cycles.
   * - 104
     - the odd decay memory enabled at every odd fetch bin
     - survives
     - Table writes reach the partition only while it is idle, and the fetch then rests on bin 0 or 512, so a write of an even word never also writes the odd memory. The extra reads in the initial pass are read again by the first step before it uses them. No port changed in any of the twelve runs, including the even-word rewrite in ``commands``.
   * - 109
     - the solver's ``running`` flag inverted in every cycle that issues an operation
     - caught
     - Caught at the pins since the fit timing check, first by ``table_reload``. The solver then issues at most every second cycle, and after its last operation it stays running with ``done`` high until the next program starts, which the sequencer ignores. Every result is unchanged, but a step takes 1,268 cycles instead of 1,253 (unit bench at a read latency of 7: 6,111 cycles for four steps instead of 6,051), still inside the budget of 1,280. The fit record and the gate update therefore reach the pins 15 cycles later for each step, 148 cycles later for the ten-step fit of ``table_reload``, against a window of 2 and 4 cycles.
   * - 110
     - ``!write_open`` stuck at 1 in the write of the solver's register file
     - survives
     - Each two-term product then also writes its first difference into its target register. The closing operation writes the same register next, the scoreboard holds every reader of the register until then, and no load or division writes it meanwhile, so the extra value is never read. No port changed in any of the twelve runs, including the ``clean`` fit after a solve that stopped at the third pivot.
   * - 111
     - the edge bin of the initial estimate updated in every cycle instead of only when a bin is taken
     - survives
     - The rise and the bin change only when a bin is taken, and the best rise has already taken them by the next cycle, so the extra updates repeat the last one. The only cycle in which they differ follows ``fit_start``, which clears the rise, and bin 15 always sets the edge bin again. Words in adjacent cycles remove the repeats rather than add any. No port changed with ``low_tone`` (a tied largest rise) or with eight waveforms in which a single-bin spike competes with a step edge, tried with temporary vectors.

These survive at the chip level, and no pin-level test was found for them. The run ``build/mut-top`` drew the same six and numbers them 8, 13, 24, 99, 97 and 102 in the order of the table, the top's sign-off of release run R20, on the new RTL of the result link and range-gate port, numbers them 8, 13, 25, 100, 97 and 103, and that of release run R23 numbers them 8, 14, 26, 100, 97 and 103:

.. list-table::
   :header-rows: 1

   * - Fault
     - Reason
   * - the positive saturation value of the solver's division, bit 0 stuck at 0
     - No vector saturates a division to a positive value. In a search with the reference model over every scenario, with ``PIVOT_FLOOR`` 0, 1 and 16 and several ``SIGMA_INIT`` and ``NOISE_START`` values, the largest positive quotient reached 0.3% of 2^31. 3,000 random waveforms and 400 fits with altered erf tables reached none. The error term stays below 128 and each derivative term is 0 or at least one unit, so ``div(y0, d0)`` cannot reach 2^31, and the other divisions would need a nearly singular Fisher matrix with a large score.
   * - ``fit_tau`` of ``retrack`` not reset
     - The fit result is defined from the ``fit_done`` pulse on. The fit record and the tracker read it only after that pulse, and every reset that clears them clears the fit, so its value before the first fit never reaches a pin.
   * - the first stage of the echo write count synchronizer (bit 0) not reset
     - The stage samples the write count, which ``rst_n`` holds at 0, in each of the 24 or more ``clk`` cycles of the shortest allowed reset, so it leaves every reset at 0.
   * - ``word_valid`` of the command FIFO not reset (control)
     - The flag follows the FIFO pointers, which ``rst_n`` clears, so it is 0 after the first ``clk`` edge of a reset of the allowed length.
   * - a constant in the ``period_fit`` logic of ``detect`` under a new tag (control)
     - No run fails with it, including the periods closed by a new tag in ``workload``, ``gate_timing``, ``noise`` and ``buffers_full``. The cause was not found at the pins.
   * - bit 6 of the bin count of the initial estimate in ``retrack`` inverted (control)
     - No run fails with it, including ``clean_registers`` with ``NOISE_START`` at 20. The cause was not found at the pins.

Readings and limits
-------------------

The bench reads the specification as follows where it leaves a choice:

* After a datapath reset, the first waveform record may restart the period number at 0 or continue it, and its PRF count may count from the reset or from the last record. Later records must follow on.
* With ``track`` clear, the gate, gain and failure count in a fit record are not checked, and no gate update may follow.
* The PRF count is compared with the pulses sent before the record's first byte. A pulse less than 1,500 cycles before that byte may fall on either side.
* ``not_fitted`` is not checked for a period that closes within 4,500 cycles after a retracker reservation starts or ends.
* A fit uses the fit registers and the decay table that stand when its period closes.
* Test mode with ``scan_en`` low runs the chip as in normal operation, with ``clk`` in place of ``adc_clk`` and ``cmd_clk``, and a ``RESET`` command has no effect.
* A datapath reset starts at the first rising ``clk`` edge a fixed time after its ``RESET`` word, the same for every reset, and cuts what is on the ports within 40 cycles of the word. The bench counts a reset in a cycle only when the time it has narrowed picks one edge, and checks nothing against that time.

These are not covered:

* The X check never fires under Verilator, which has no X or Z. Unknown outputs after reset are left to the four-state Icarus simulation.
* An echo cannot be sent in the first ``adc_clk`` cycle after ``rst_n``, because ``CTRL`` then clears ``run``.
* ``TAU_MIN`` and ``TAU_MAX`` never end a fit, and ``PIVOT_FLOOR`` ends one only at its reset value and at 0.
* The erf table is loaded only with the model's content.
* A ``RESERVE`` never replaces another reservation.
* The saturation of the butterfly cannot act, because its inputs are bounded as the plan shows, whatever the twiddle table holds. The solver's division never saturates to a positive value on these vectors.
* A fit is timed at the pins only when the bench can tell that nothing held it back (see Fit timing), 33 of the 35 fits of the twelve runs. The window is that of a simulation without delays, which leaves out the cycle that a metastable synchronizer stage can add in silicon and the insertion and pad delays.
* The bench keeps its own schedule clear of the cases above and of ambiguous timing. It reports ``bench schedule`` as an error when a step of its own would fall inside such a window.

Random start states
-------------------

Sign-off's gatesim runs the bench on the final netlists from three random starts and from all ones. At the top, where the partition runs as its RTL, one random start in the routed pass (run R2, seed 2) made the first fit after reset fail with status 1 in step 1, while every later fit was correct. The RTL bench alone, built with random initial values, fails the same way from 3 of 60 seeds.

The cause is the valid-bit shift register ``stage`` of lane 1 in ``retrack_lane``. Its only clear is the asynchronous datapath reset, and lane 1's clock gate is open only when the lanes run, so the lane sees no clock edge during reset. A simulation whose reset is already low at time 0 never runs the clear, and the stray valid bits then add products into the first pass. In silicon the clear is level-sensitive, so this is a weakness of the RTL against simulation from an unknown state rather than a fault of the chip. Clearing ``stage`` when a pass is loaded makes all 60 seeds pass, and it is an RTL change after the freeze, with this finding as its reason. The solver's ``pending`` and ``running`` and the divider's state sit behind the solver's clock gate in the same way and were not seen to fail. The final run R4 passed gatesim from every start, so no row stands in ``signoff/pending`` for it.

Scan shift
----------

The scan shift simulation loads random bits through every chain of the gate-level netlists of both levels and checks them at the scan-out pads. It runs the top netlist with the ``retrack`` netlist in place of the partition's black box, the kit's cell, pad and SRAM models, and ``tests/scan/scan_shift_tb.sv`` in Icarus. The bench holds ``test_mode``, ``scan_en`` and ``rst_n`` high, clocks ``clk`` at 25 MHz, drives ``adc_data[3:0]`` a quarter period after each rising edge and samples ``res_data[3:0]`` a quarter period before the next one.

You run it on the final netlists of both levels with::

    make scan-shift

``make scan-shift-placed`` writes netlists from the detailed placement databases first and runs the same check on them. ``SCAN_TOP`` and ``SCAN_BLOCK`` name other netlists. Output goes to ``build/scan/``.

Before it simulates, ``scripts/scan_shift.py`` traces each chain in the netlist. It starts at the ``adc_data`` pad, follows the scan data pins through buffers and inverters into ``scan_in`` of the partition, out of its ``scan_out`` and through the top's flip-flops, and must end on the flip-flop that drives the chain's ``res_data`` pad. Every scan flip-flop of both levels must lie on one of the four chains, and no flip-flop may lack scan. ``--without-scan NAME`` lets a flip-flop without scan stand, and the check then fails on any other and on a listed name that is not one. The netlists of both levels have none. Each flip-flop's clock is traced back to the ``clk`` pad through the tree, the clock gates and the test clock multiplexers, which gives its edge.

The traced length counts the edges. A falling-edge flip-flop that follows a rising one takes the bit that the rising one took half a cycle before, so it holds no bit of its own. Each chain therefore shifts in two cycles fewer than it has flip-flops: one at the first falling-edge flip-flop of the top, which follows the partition's rising ones, and one at the ``res_data`` flip-flop at the end. The run lasts 500 cycles longer than the longest chain. For each chain the script then finds every delay at which the pads repeat the driven bits, and the chain passes only when that delay is exactly the traced length and every pattern after it arrives with no mismatch and no X or Z. Chains that cannot be traced, a missing netlist, model or tool, a compile or simulation error and a truncated result file all fail.

Icarus evaluates the kit's flip-flop models in the same time step as their clock, so a flip-flop deeper in the clock tree than its neighbour takes the neighbour's new value. The script therefore gives every flip-flop model a copy with 0.1 ns on ``Q`` (``build/scan/<run>/cells.v``). On a netlist of ``retrack`` after clock tree synthesis, the kit's models without that delay lost 1 to 20 bits a chain and about half of the patterns mismatched.

Failure test
------------

``make scan-shift-test`` ties the scan data pin of the middle ``retrack`` flip-flop of chain 2 to 0 in a copy of the netlists. It passes only when the simulation fails chain 2 and passes the other three, and the trace of the copy also fails chain 2::

    scan: chain  flops  traced  simulated  patterns  mismatches  unknown  result
    scan:     2   1542    1540       none       501         261        0  FAIL
    scan: PASS: the simulation and the trace both fail chain 2 of the cut netlist, as they must

Results
-------

The first two rows are on the final netlists of both levels. The other rows used netlists written from the stage databases.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Flip-flops per chain
     - Shift length per chain
     - Result
     - Run time
   * - final netlists of both levels, release 1.3 (run R23)
     - 1,565, 1,565, 1,565, 1,566
     - 1,563, 1,563, 1,563, 1,564
     - pass, 500 to 501 patterns a chain, no mismatch and no X
     - 201 s
   * - final netlists of both levels (runs R3 and R4)
     - 1,541, 1,543, 1,542, 1,543
     - 1,539, 1,541, 1,540, 1,541
     - pass, 500 to 502 patterns a chain, no mismatch and no X
     - 87 to 135 s
   * - detailed placement of both levels
     - 1,541, 1,543, 1,542, 1,543
     - 1,539, 1,541, 1,540, 1,541
     - pass, 500 to 502 patterns a chain
     - 84 s
   * - ``retrack`` after clock tree synthesis, top at detailed placement
     - 1,541, 1,543, 1,542, 1,543
     - 1,539, 1,541, 1,540, 1,541
     - pass
     - 84 s
   * - the first of these with chain 2 cut
     - as above
     - as above
     - chain 2 fails with 261 mismatches in 501 patterns, the others pass
     - 77 s

The simulation has no timing. Shift hold and setup are left to the ``shift`` mode of sign-off timing. Capture is not simulated, and the SRAMs and the partition's functional logic are exercised only as far as shift moves them. Each chain's first falling-edge flip-flop in the top always holds the same bit as the last ``retrack`` flip-flop, so ATPG cannot set the two apart.
