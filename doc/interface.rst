raintree interface
==================

raintree is seen from the board through 50 signal pads: the ADC link, the command link, the result link, the range-gate port, ``prf_sync``, the reset and the test pins. This page gives everything that can be observed at those pads and everything that can be written through the command link. The arithmetic behind the results is in the plan, under "Echo path arithmetic" and "Retracker arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - core clock, 120 MHz (8.333 ns); 25 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``adc_clk``
     - in
     - own
     - ADC clock, 25 MHz, both edges carry data
   * - ``adc_frame``
     - in
     - ``adc_clk``
     - start of the range gate, launched with I
   * - ``adc_data[11:0]``
     - in
     - ``adc_clk``
     - I and Q samples, two's complement; scan-in on ``[3:0]`` in shift
   * - ``cmd_clk``
     - in
     - own
     - command clock, 25 MHz
   * - ``cmd_valid``
     - in
     - ``cmd_clk``
     - nibble valid
   * - ``cmd_data[3:0]``
     - in
     - ``cmd_clk``
     - command nibble, most significant nibble first
   * - ``prf_sync``
     - in
     - async
     - pulse repetition marker, one pulse per transmitted pulse, high and low for at least two ``clk`` cycles each
   * - ``res_clk``
     - out
     - ``clk``/2
     - result link clock, 60 MHz
   * - ``res_valid``
     - out
     - ``res_clk``
     - byte valid
   * - ``res_data[7:0]``
     - out
     - ``res_clk``
     - result byte; scan-out on ``[3:0]`` in shift
   * - ``rg_clk``
     - out
     - ``clk``/4
     - range-gate clock, 30 MHz
   * - ``rg_strobe``
     - out
     - ``rg_clk``
     - marks the three words of a gate update
   * - ``rg_data[11:0]``
     - out
     - ``rg_clk``
     - gate update word
   * - ``status``
     - out
     - ``clk``
     - high while a table reservation is granted
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in normal operation

``test_mode`` and ``scan_en`` must be tied low in normal operation. With both high, ``clk`` shifts four scan chains from ``adc_data[3:0]`` to ``res_data[3:0]``.

ADC link
--------

The ADC launches I with the rising edge of ``adc_clk`` and Q with the falling edge. At the chip's pins each word is valid from 9 ns to 22 ns after its launching edge, which is at most 9 ns of delay and at least 2 ns of hold against the following edge. The chip captures I on the falling edge that follows its launch and Q on the next rising edge. One sample is the I launched at a rising edge together with the Q launched at the falling edge 20 ns later. ``adc_frame`` is launched and captured with I.

A range gate starts at the first sample whose ``adc_frame`` is 1 after a sample whose ``adc_frame`` was 0, and holds 256 consecutive samples. Frames that rise during a gate are ignored. The next gate needs a new rising edge of ``adc_frame``, and it can start at the sample right after the previous gate's last sample. An ADC receiver reset ends the gate in progress, and the next rising edge of ``adc_frame`` after the reset starts a new one (see "Resets"). A sample clips when I or Q is -2048 or +2047, and the echo is then marked as clipped.

The input buffer holds two echoes. An echo whose gate starts while both halves hold echoes not yet taken by the FFT (including one that ended at the sample before) is dropped whole. Dropped echoes appear as the difference between the PRF count and the echo count of the next waveform record.

Each echo is tagged, at its first sample, with the gate generation in force (see "Range-gate port"). The tag travels with the echo through the FFT to the detector.

Command link
------------

A nibble is taken at each rising edge of ``cmd_clk`` with ``cmd_valid`` high. A packet is a run of nibbles with ``cmd_valid`` high, and packets are separated by at least two cycles with ``cmd_valid`` low. Every eight nibbles form a 32-bit word, most significant nibble first. A packet whose length is not a multiple of eight nibbles loses its last partial word. The first word of a packet is its header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - register address, or table number in bits 17:16
   * - 15:0
     - value, or table start address

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - ``0x01``
     - ``WRITE``
     - writes the value into the register at the address
   * - ``0x02``
     - ``RESERVE``
     - reserves a table (see "Table loads")
   * - ``0x03``
     - ``TABLE``
     - writes the payload words into a reserved table from the start address on
   * - ``0x04``
     - ``RELEASE``
     - ends a reservation
   * - ``0x05``
     - ``RESET``
     - bit 0 resets the datapath, bit 1 resets the ADC receiver (see "Resets")
   * - ``0x06``
     - ``GATE``
     - loads the gate delay and gain from ``GATE_HI``, ``GATE_LO`` and ``GAIN_INIT`` into the tracker and sends them on the range-gate port

Any other opcode is ignored and sets the ``bad_opcode`` flag of the next waveform record. Payload words after a header other than ``TABLE`` are ignored.

The words cross into ``clk`` through an eight-word asynchronous FIFO. The decoder takes one word in every ``clk`` cycle without stalling, while the link delivers at most one word every 38.4 ``clk`` cycles, so the FIFO cannot overflow.

Registers
---------

Registers are 16 bits wide and write-only. Only the bits given in the table are used, and the others are ignored, so ``GAIN_INIT`` = 64 gives gain 0, not 63. Each unit samples its registers when it starts a job (an averaging period, a fit, a loop update), so a write during a job applies from the next job.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``0x00``
     - ``CTRL``
     - 2:0
     - 0
     - bit 0 ``run``: echoes are accepted; bit 1 ``fit``: full periods are fitted (``fit`` is taken when a period starts); bit 2 ``track``: fits update the gate
   * - ``0x01``
     - ``NAVG``
     - 15:0
     - 4
     - echoes per averaging period, 4 to 128 (values outside are clamped)
   * - ``0x02``
     - ``GATE_HI``
     - 11:0
     - 0
     - initial gate delay, bits 23:12
   * - ``0x03``
     - ``GATE_LO``
     - 11:0
     - 0
     - initial gate delay, bits 11:0
   * - ``0x04``
     - ``GAIN_INIT``
     - 5:0
     - 32
     - initial gain, 0 to 63
   * - ``0x05``
     - ``TAU_REF``
     - 15:0
     - 16384
     - tracking point, bins in Q9.7 (128.0)
   * - ``0x06``
     - ``LOOP_K``
     - 15:0
     - 128
     - range loop gain, Q0.8 (0.5)
   * - ``0x07``
     - ``AGC_TARGET``
     - 5:0
     - 32
     - waveform exponent that the gain loop aims at, 0 to 63
   * - ``0x08``
     - ``SIGMA_INIT``
     - 15:0
     - 4096
     - first width of the fit, bins in Q5.11 (2.0); must be at least 512
   * - ``0x09``
     - ``NOISE_START``
     - 15:0
     - 8
     - first bin of the 32-bin noise window, 0 to 480
   * - ``0x0A``
     - ``PIVOT_FLOOR``
     - 15:0
     - 16
     - smallest pivot of the 3x3 solve, Q.16
   * - ``0x0B``
     - ``CONV_TAU``
     - 15:0
     - 8
     - convergence step of the epoch, Q9.7
   * - ``0x0C``
     - ``CONV_SIGMA``
     - 15:0
     - 64
     - convergence step of the width, Q5.11
   * - ``0x0D``
     - ``ACQ_FAILS``
     - 3:0
     - 4
     - failed fits in a row before the gate is stepped, 1 to 15 (0 acts as 1)
   * - ``0x0E``
     - ``ACQ_STEP``
     - 15:0
     - 1024
     - gate step in acquisition, signed, Q.7 bins (8.0)
   * - ``0x0F``
     - ``TAU_MIN``
     - 15:0
     - 2048
     - lowest epoch, Q9.7 (16.0)
   * - ``0x10``
     - ``TAU_MAX``
     - 15:0
     - 63488
     - highest epoch, Q9.7 (496.0)
   * - ``0x11``
     - ``SIGMA_MIN``
     - 15:0
     - 512
     - narrowest width, Q5.11 (0.25); values below 512 act as 512
   * - ``0x12``
     - ``SIGMA_MAX``
     - 15:0
     - 63488
     - widest width, Q5.11 (31.0)

A write to an address that has no register is ignored.

Table loads
-----------

Three tables are loaded through the command link.

.. list-table::
   :header-rows: 1

   * - Number
     - Table
     - Words
     - Owner
     - Content
   * - 0
     - twiddle
     - 256
     - FFT
     - window in bits 31:16 (addresses 0 to 255), cosine in bits 15:0 (addresses 0 to 128)
   * - 1
     - erf
     - 512
     - retracker
     - Gaussian CDF in bits 31:16, Gaussian density in bits 15:0; one load writes every lane's copy
   * - 2
     - decay
     - 512
     - retracker
     - decay of bin k in bits 15:0 of word k

A load is three packets. ``RESERVE`` asks the owning unit to finish its current job and start no new one. The reservation is granted once the unit is idle, and ``status`` is then high. With the owner idle, ``status`` rises within 16 ``clk`` cycles after the ``cmd_clk`` edge that takes the ``RESERVE``'s last nibble. The host must wait for ``status`` before it sends ``TABLE``. ``TABLE`` words go to consecutive addresses, and words past the table's end are dropped. ``RELEASE`` ends the reservation, the unit resumes, and ``status`` falls. A ``TABLE`` packet for a table that is not granted writes nothing and sets the ``table_refused`` flag, when its header is taken, for the next waveform record. Only one table can be reserved at a time. A ``RESERVE`` while another table is reserved replaces that reservation, and a ``RESERVE`` of the table already reserved restarts the grant. A ``RESERVE`` of table 3 is ignored, and ``RELEASE`` ends any reservation whatever its table number.

``status`` falls when the chip takes a ``RESERVE`` or ``RELEASE``, 8 to 10 ``clk`` cycles after the ``cmd_clk`` edge that takes its last nibble, and always within 12. Until then it shows the old grant, so after a ``RESERVE`` that replaces or restarts a granted reservation, read it for the new grant only after that time.

While the twiddle table is reserved, echoes wait in the input buffer or are dropped as above. While a retracker table is reserved, no fit starts, and full periods that close in that time are not fitted. Their waveform records carry the ``not_fitted`` flag, which is set only for a full period that started while ``fit`` was set and closed while a retracker table is reserved. A period that waits for its fit when the chip takes the ``RESERVE`` is fitted after ``RELEASE`` (see "Meeting requests"). The tables hold no defined content after power-up and keep their content through every reset.

Result link
-----------

``res_clk`` runs continuously at ``clk``/2. ``res_data`` and ``res_valid`` change only at the falling edge of ``clk`` that follows each rising edge of ``res_clk`` (in a datapath reset too, see "Outputs in a reset"), and the board samples them at the next rising edge of ``res_clk``. At the pins, data is valid at least 7.5 ns before that edge and is held at least 1.5 ns after the edge before it. A byte is transferred in each ``res_clk`` cycle with ``res_valid`` high. ``res_valid`` can fall inside a record while the link waits for the waveform buffer, and the record then continues with its next byte. Multi-byte fields are sent most significant byte first.

Two kinds of record are sent. A waveform record follows every averaging period. A fit record follows every fitted period, after that period's waveform record.

.. list-table:: Waveform record (2,058 bytes)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - ``0xA5``
   * - 1
     - ``0x57``
   * - 2 to 3
     - period number, from 0 after ``rst_n`` or a datapath reset
   * - 4
     - echo count of the period
   * - 5
     - PRF count: ``prf_sync`` pulses between the close of the previous period and the close of this one (from reset for the first), saturating at 255
   * - 6
     - flags: bit 0 ``closed_early``, bit 1 ``clipped``, bit 2 ``not_fitted``, bit 3 ``table_refused``, bit 4 ``bad_opcode``
   * - 7
     - waveform exponent (largest bin exponent)
   * - 8
     - gate tag of the period's echoes (bits 1:0)
   * - 9
     - 0
   * - 10 to 2057
     - bins 0 to 511, four bytes each (bits 31:26 exponent, 25:0 mantissa)

``table_refused`` and ``bad_opcode`` are sticky until they have been sent once.

.. list-table:: Fit record (20 bytes)
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - ``0xA5``
   * - 1
     - ``0x46``
   * - 2 to 3
     - period number
   * - 4
     - bits 7:4 Newton steps taken, bits 1:0 fit status
   * - 5 to 6
     - epoch, Q9.7 bins
   * - 7 to 8
     - width, Q5.11 bins
   * - 9 to 10
     - amplitude, in the normalized scale of the plan
   * - 11
     - waveform exponent
   * - 12 to 13
     - noise level, in the normalized scale
   * - 14 to 16
     - new gate delay, Q.7 bins
   * - 17
     - new gain
   * - 18
     - failed fits in a row, including this one
   * - 19
     - 0

.. list-table:: Fit status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - converged
   * - 1
     - a pivot of the 3x3 solve fell below ``PIVOT_FLOOR`` (at least 1)
   * - 2
     - a step left the bounds of ``TAU_MIN`` to ``SIGMA_MAX`` or of the amplitude
   * - 3
     - ten steps without convergence

The waveform width relates to the significant waveheight through the point-target width and the bin spacing, which are properties of the payload and are applied on the ground.

Range-gate port
---------------

``rg_clk`` runs continuously at ``clk``/4. ``rg_data`` and ``rg_strobe`` change only at the falling edge of ``clk`` that follows each rising edge of ``rg_clk`` (in a datapath reset too), and the board samples them at the next rising edge of ``rg_clk``. At the pins, data is valid at least 13 ns before that edge and is held at least 1.5 ns after the edge before it. A gate update is three words in three consecutive ``rg_clk`` cycles with ``rg_strobe`` high.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 1
     - gate delay bits 23:12
   * - 2
     - gate delay bits 11:0
   * - 3
     - gain in bits 5:0, bits 11:6 zero

Between updates ``rg_strobe`` is low for at least one ``rg_clk`` cycle and ``rg_data`` holds the last word, or 0 after a reset. The gate delay counts in 1/128 of a bin, like the epoch. Up to two updates wait behind the one in progress, each with the delay and gain that it was made with, and every update is sent once, in the order made.

The board applies a new gate from the first ``prf_sync`` pulse after the update's last word. The chip counts the same pulse as a new gate generation (two bits, wrapping), and tags every echo that starts after it. An echo whose gate starts at least 200 ns after a counted pulse carries the new tag, and one that starts less than 200 ns after it may carry either. Because ``prf_sync`` is asynchronous, a pulse that rises within two ``clk`` cycles before the ``rg_clk`` rise that samples the third word may or may not be counted, and the echoes after it can then hold two gates. When the first echo of a new tag reaches the detector, the current averaging period is closed before that echo is added, so every waveform holds echoes of one gate and one gain. A period closed in this way is sent with the ``closed_early`` flag and is not fitted.

Range and gain loop
-------------------

After a converged fit, with ``track`` set, the tracker computes::

    delay = (delay + (((epoch - TAU_REF) * LOOP_K) >>> 8)) mod 2**24
    gain  = gain - 1   if exponent > AGC_TARGET (not below 0)
    gain  = gain + 1   if exponent < AGC_TARGET (not above 63)

and clears the count of failed fits. After a failed fit the delay is kept. The gain falls by 2 if the period clipped, and otherwise rises by 2 if the waveform exponent is below ``AGC_TARGET``. It is kept in every other case. The count of failed fits then rises, and the fit record reports this count. When it reaches or passes ``ACQ_FAILS`` the delay moves by ``ACQ_STEP`` and the count restarts at 0 after the record. Each gain stays within 0 to 63. The loop sends an update after every fit while ``track`` is set, and ``GATE`` sends one at once. The first word of a ``GATE`` update is sampled within 24 ``clk`` cycles after the ``cmd_clk`` edge that takes the packet's last nibble, unless earlier updates are in progress or waiting. With ``track`` clear the tracker keeps its delay, gain and count of failed fits, and the fit record reports them unchanged. ``GATE`` keeps the count of failed fits. The fit record reports the gate in force after the fit's update, or the ``GATE`` values when a ``GATE`` meets the update in one cycle.

Fit timing
----------

The record and the gate update of a fit leave at a fixed count of ``clk`` cycles after the period's last sample, known to within the clock crossings on the way. The count starts at t0, the rising edge of ``adc_clk`` at which the chip takes Q of the last sample. T is the ``clk`` period and C the fit length in cycles, which the plan gives for every step count and ending (Cycle budgets, Fit length). At ``LANES`` = 2, C = 1,035 + 1,253 n for a fit that ends in step n, less 165, 128 or 66 cycles when its solve stops at the first, second or third pivot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - the ADC receiver writes the last word and counts the echo
     - two ``adc_clk`` cycles (80 ns)
   * - the count reaches the first ``clk`` edge that samples it
     - A, from 0 to T
   * - synchronizer, echo handoff, FFT, detection, period close and the start of the fit
     - 5,459 T
   * - fit
     - C T
   * - ``fit_done`` to the first byte of the fit record, sampled at a rising edge of ``res_clk``
     - (24 + r) T, r = 0 or 1
   * - ``fit_done`` to the third word of the gate update, sampled at a rising edge of ``rg_clk``
     - (32 + g) T, g = 0 to 3

The board therefore samples the first byte of the fit record at t0 + 80 ns + (5,483 + C + A + r) T and the third word of the gate update at t0 + 80 ns + (5,491 + C + A + g) T. The nominal counts take A, r and g as 0, and the window above each nominal count is 2 T wide for the record and 4 T for the update. At 120 MHz, 80 ns is 9.6 cycles, so the update of a four-step fit arrives 11,547.6 to 11,551.6 cycles after t0 and that of a ten-step fit 19,065.6 to 19,069.6 cycles after it.

The window comes from three crossings, and everything between them runs on ``clk`` alone:

* The echo count changes at an ``adc_clk`` edge, which has no fixed phase to ``clk``, so the first ``clk`` edge that samples it follows by 0 to T. A change inside the setup and hold window of the synchronizer's first stage may also resolve to the old value, which in silicon adds up to one more T. A simulation without delays never shows this.
* ``res_clk`` runs at ``clk``/2 from reset, so the first byte waits 0 or 1 cycle for its launch edge.
* ``rg_clk`` runs at ``clk``/4 from reset, so the update waits 0 to 3 cycles for the next ``rg_clk`` cycle, and its three words then follow at fixed times.

At the pins the insertion delays of ``clk`` and ``adc_clk`` and the pad delays shift the window by a fraction of T, which a tester must add to its edges. In test mode, with ``clk`` in place of ``adc_clk``, the 80 ns become 2 T and A is T.

These times hold when nothing else holds the fit back. In sustained operation at one echo every 6,000 cycles that is the case whenever a period lasts longer than the fit before it, so with ``NAVG`` of 3 or more for fits of up to ten steps. A later time follows in these cases:

* The last echo finds the FFT still busy with an earlier echo, or the twiddle table reserved, and waits in the input buffer.
* The retracker is still fitting the previous period when the period closes.
* A retracker table is reserved before the fit starts. The fit then starts after ``RELEASE``, with the tables as loaded.
* A waveform record has started on the result link when the fit record is ready, 20 T after ``fit_done``, so that its first byte comes no later than the fit record's nominal time. The fit record then follows its last byte after one ``res_clk`` cycle with ``res_valid`` low, 4 T from the last byte to the first.
* Other gate updates are on the range-gate port or wait for it, and the fit's update follows them.

Status
------

``status`` is high while a table reservation is granted and low otherwise. It is low in a chip reset, and a datapath or ADC receiver reset leaves it as it is.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - echo arrives while the FFT is busy
     - it waits in the free half of the input buffer; with both halves full it is dropped
   * - FFT finishes while the detector still needs the banks
     - cannot occur: the next FFT starts only after the detector has read the banks
   * - period closes while both waveform buffers are in use
     - echoes are dropped until a buffer is free; the PRF count shows them
   * - a buffer is released in the cycle that an echo looks for a free buffer
     - the echo is dropped, as if no buffer were free
   * - retracker and result link read the fitted buffer in one cycle
     - the retracker is served, and the result link waits with ``res_valid`` low
   * - fit record ready while a waveform record is being sent
     - it follows the waveform record
   * - fit done while the range-gate port is sending
     - the update follows the update in progress and any that wait before it
   * - ``TABLE`` while the owner is busy
     - nothing is written; the owner is busy only if ``status`` is low
   * - ``RESERVE`` of a retracker table while a closed period waits for its fit
     - the fit starts after ``RELEASE``, and its buffer stays in use until the fit is done
   * - register write during a job
     - applies from the next job
   * - ``GATE`` and a fit update in one cycle
     - ``GATE`` wins, and the fit update is not sent
   * - ``GATE`` decoded before or after a fit's update
     - two updates, each with its own delay and gain, in the order the tracker made them

Resets
------

``rst_n`` resets every domain. It must stay low for at least 200 ns, which covers two cycles of the slowest clock and the reset synchronizers of every domain. Each domain leaves reset through its own two-stage synchronizer, so it accepts its first transfer at the third rising edge of its clock after ``rst_n`` rises. A command can reset the datapath alone or the ADC receiver alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - Clears
     - Keeps
   * - ``rst_n``
     - at least 200 ns
     - everything: registers to their reset values, echo counts, FIFO pointers, gate generation
     - table and waveform memory contents
   * - datapath (``RESET`` bit 0)
     - 16 ``clk`` cycles, generated on chip
     - FFT, detector, waveform buffers' state, retracker, tracker, result link, range-gate port and PRF count
     - registers, command link, echo counts, gate generation, tables, table reservations and ``status``, and the ``table_refused`` and ``bad_opcode`` flags not yet sent
   * - ADC receiver (``RESET`` bit 1)
     - 16 ``clk`` cycles, generated on chip from the rising ``clk`` edge at which the chip takes the command and passed to ``adc_clk`` through a two-stage synchronizer. It takes effect at the third rising edge of ``adc_clk`` after that ``clk`` edge. It ends at the second rising edge of ``adc_clk`` after its 16 ``clk`` cycles, and the first gate that can start is one whose first I is launched at that edge, after a sample with ``adc_frame`` low.
     - the echo being captured
     - the echo count and the echoes already written

No port accepts a transfer while the logic behind it is in reset. The ADC receiver ignores samples, and the command link ignores nibbles, until their domain has left reset. The result link and the range-gate port send nothing in reset, as the next section gives. The side of a crossing that is not in reset sees the side in reset as empty.

Only ``rst_n`` resets the echo counts of the input buffer, the command FIFO pointers, the gate generation and their synchronizers, because a Gray count that jumps back to zero changes several bits at once. An ADC receiver reset drops the echo in progress without advancing the write count. It clears the receiver synchronously on ``adc_clk``, so at any phase of the reset the echo count advances by one or not at all, and an echo that ends as the reset takes effect is either counted whole or dropped. Its start and its end can each come one ``adc_clk`` cycle later when the synchronizer's first stage samples the flag inside its setup and hold window. At the end of a datapath reset the FFT's read count is loaded from the synchronized write count, so echoes that were waiting are dropped. The tracker restarts from ``GATE_HI``, ``GATE_LO`` and ``GAIN_INIT`` as they stand when the reset ends, and sends nothing until the next ``GATE`` command or fit. During the reset the read count steps up to the write count one echo at a time, so the Gray count never changes two bits at once, and the reset lasts 18 ``clk`` cycles with its release.

In test mode every domain reset follows ``rst_n`` directly and the command resets are masked, so a shift cannot clear its own chains. ``rst_n`` is held high during shift and pulsed on the return to normal operation.

Outputs in a reset
------------------

The ``res_*`` and ``rg_*`` outputs change only at their launch edges, in a datapath reset too. A datapath reset starts at the rising ``clk`` edge at which the chip takes the ``RESET`` command, about 9 ``clk`` cycles after the ``cmd_clk`` edge that takes the word's last nibble, and ends 18 cycles later with its release. Every launch edge from the first one after the start up to the release loads 0 into ``res_valid``, ``res_data``, ``rg_strobe`` and ``rg_data``. A byte or word launched before the start stays on the pins until the rising edge of ``res_clk`` or ``rg_clk`` that samples it, so the board never sees a pin change inside its setup and hold window. ``res_clk`` and ``rg_clk`` run on through the reset.

.. list-table:: Datapath reset at the ports
   :header-rows: 1

   * - Reset starts
     - At the pins
   * - In either ``clk`` cycle of a ``res_clk`` period
     - The byte on the pins is sampled whole. Every later launch edge up to the release sends ``res_valid`` low and ``res_data`` 0.
   * - Before the last byte of a record is launched
     - The record ends early. You must discard a record that is shorter than its kind's length.
   * - After the last byte of a record is launched
     - The record is complete.
   * - In ``clk`` cycles 1 to 4 or 5 to 8 of a gate update, counted from the rising edge after the first word's launch
     - One or two words are sent with ``rg_strobe`` high, then ``rg_strobe`` is low and ``rg_data`` is 0. The board must not apply an update of fewer than three words, and the chip does not count one.
   * - In ``clk`` cycles 9 to 12 of a gate update, or later
     - The third word stays on the pins through the ``rg_clk`` rise that samples it, so the update is complete. The board applies it at the next ``prf_sync`` pulse, and the chip counts that pulse as a new gate generation, as for any update.
   * - Between updates
     - ``rg_data`` falls to 0 at the first launch edge of the reset and holds 0 until the next update.

After the release, ``res_valid`` stays low until the next record, which starts with its first header byte, and ``rg_strobe`` stays low until the next gate update, which the tracker sends only after the next ``GATE`` command or fit.

A chip reset clears the outputs at once. While ``rst_n`` is low, ``res_clk``, ``res_valid``, ``res_data``, ``rg_clk``, ``rg_strobe`` and ``rg_data`` are all low, from the fall of ``rst_n`` without a clock edge. After ``rst_n`` rises, ``res_clk`` first rises at the third rising edge of ``clk`` and ``rg_clk`` at the fourth (the first and second in test mode, where the resets follow ``rst_n`` directly). The outputs stay low until the first record and the first gate update.
