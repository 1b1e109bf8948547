raintree plan
=============

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter. It takes deramped I and Q samples from the ADC, turns each echo into a 512-bin power spectrum, averages 4 to 128 spectra into a waveform, fits the Brown model to the waveform by maximum likelihood, and closes the range and gain loop on the range-gate port. It is built in IHP SG13G2 at 120 MHz in a ring of 66 pads, as two levels: the top ``raintree`` and the hardened partition ``retrack``. What is seen at the pads and registers is specified in the interface document. This page is the specification of everything inside.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``raintree``
     - pad ring, clocks, resets and test control, ``adc_rx``, ``echo_proc`` (``fft``, ``detect``, the waveform buffers and their arbiter), ``track``, ``cmd_rx``, ``res_tx``, ``rg_tx``, and ``retrack`` as a hard macro
   * - ``retrack``
     - ``LANES`` bin lanes with their erf tables, the decay tables, the initial estimate, the accumulators, the 3x3 solver and the parameter update

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - SRAMs
   * - ``adc_rx``
     - ``adc_clk``
     - DDR capture, gate of 256 samples, input buffer writes, echo tag and clip flag
     - ``ibuf`` write port
   * - ``fft``
     - ``clk``
     - window, zero-pad, 512-point radix-2 FFT in place, block floating point
     - ``ibuf`` read port, ``bank0``, ``bank1``, ``twiddle``
   * - ``detect``
     - ``clk``
     - squares each bin, aligns it by the block exponent, adds it into the active waveform buffer, closes periods
     - ``wave0``, ``wave1``
   * - ``retrack``
     - ``clk``
     - initial estimate and at most ten Newton steps
     - ``erf0`` to ``erf{LANES-1}``, ``decay_even``, ``decay_odd``
   * - ``track``
     - ``clk``
     - range and gain loop
     - none
   * - ``cmd_rx``
     - ``cmd_clk``, ``clk``
     - nibble link, asynchronous FIFO, decoder, registers, reservations, table writes
     - table write ports
   * - ``res_tx``
     - ``clk``
     - waveform and fit records at ``clk``/2
     - waveform read
   * - ``rg_tx``
     - ``clk``
     - gate updates at ``clk``/4, gate generation
     - none

Size
----

The first synthesis of both levels in the flow gave the counts below, with ``LANES`` at 2. Each lane adds a 512x32 table and about 16,000 cells, so 2 lanes come nearest the requirements' estimate of about 33,000 cells, and ``LANES`` is 2. The retracker is about twice the plan's estimate, because every bin of a Newton pass takes eighteen multiplies and a reciprocal in each lane, so the chip holds about 65,600 cells in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Of which
   * - ``raintree``
     - 16,856
     - 66 pads and 6 SRAMs; ``retrack`` counted as one macro
   * - ``retrack``
     - 48,730
     - 3,713 buffers, 4 SRAMs, two lanes of about 15,800 cells each

The flow sizes each level from its own cells and macros at 52%, as the Floorplan section below gives.

RTL freeze
----------

The RTL was frozen at commit a4d6c2f. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - ``LANES``
     - 2
   * - ``raintree`` cells after synthesis
     - 16,856, with ``retrack`` as one macro
   * - ``retrack`` cells after synthesis
     - 48,730 (44,973 logic cells)
   * - Die
     - 2,721.6 um square, seal ring included
   * - Top core
     - 1,935.4 um square
   * - ``retrack`` outline
     - 1,282.56 x 1,224.72 um, core 1,262.40 x 1,202.04 um, at 52% of its core for cells and SRAMs at the floorplan

The RTL has changed since the freeze at these commits:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 4f46178
     - the divider takes two quotient bits a cycle from three comparisons side by side, and the lanes clear their valid bits when a pass is loaded
   * - cc7a57b
     - the solver's multiply base reads zero when the multiply target names no register
   * - 8bc46f4
     - the solver's multiply target has a reset
   * - 2e2fdc6, fea1534
     - the ``res_*`` and ``rg_*`` output registers load only at their launch edges, a datapath reset reaches them as a synchronous clear, and ``last_word`` drives ``update_sent`` (release 1.2)
   * - 2dea83d
     - the ADC receiver counts the echo being counted in its write half and free-half test, the range-gate port queues each update with its own values, and the ADC receiver reset is a synchronous clear on ``adc_clk`` (release 1.3)

Memories
--------

Every SRAM sits behind a wrapper in ``rtl/common``, with ``A_DLY`` tied to 1, the byte mask at all ones and the BIST inputs tied off. Read data goes straight into a flip-flop in the wrapper, placed at the macro's pins, so a read issued in cycle t is available from a register in cycle t+2.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word format
   * - ``ibuf``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - bits 31:20 I, 19:8 Q, 7:6 gate tag, 5 clip, 4:0 zero; echo half h holds sample n at address 256h + n
   * - ``bank0``, ``bank1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - bits 31:16 real, 15:0 imaginary, 16-bit two's complement; position p lies in bank (XOR of bits 8 to 0 of p) at word p >> 1
   * - ``twiddle``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - window w[n] in bits 31:16 at address n, unsigned Q0.16; cosine C[m] in bits 15:0 at address m = 0 to 128, unsigned Q0.16
   * - ``wave0``, ``wave1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - bin k at address k: bits 31:26 exponent E, bits 25:0 mantissa M, value M * 2^E
   * - ``erf0`` to ``erf{LANES-1}``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - entry i: Gaussian CDF in bits 31:16, density in bits 15:0, both unsigned Q0.16, at u = (i - 256)/32 + 1/64
   * - ``decay_even``, ``decay_odd``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - decay D[k] of bin k, unsigned Q1.15, in the memory of k's parity at word k >> 1

The host computes the table contents. Twiddle bits 15:0 above address 128 are not read and are loaded as zero. The reference model gives the ones used in verification: ``C[m] = min(65535, round(65536 cos(2 pi m / 512)))``, a Hann window ``w[n] = min(65535, round(65536 sin^2(pi (n + 0.5) / 256)))``, the erf entries ``min(65535, round(65536 Phi(u)))`` and ``round(65536 phi(u))``, and a decay that falls from 1.0 by 1/4096 a bin, all rounded half up.

Echo path arithmetic
--------------------

Notation: ``>>>`` is an arithmetic shift right (rounds towards minus infinity), ``sat(x, n)`` saturates to an n-bit signed value and ``msb(x)`` is the position of the highest set bit.

Window and first stage
~~~~~~~~~~~~~~~~~~~~~~

The windowed sample is ``x[n] = (s[n] * w[n]) >>> 12`` for the real part (s = I) and the imaginary part (s = Q), for n = 0 to 255. The sample is 12 bits, so the result always fits in 16 bits. Samples 256 to 511 are zero.

The transform is a decimation-in-time FFT with bit-reversed input positions and natural-order output. Because the upper half of the input is zero, the first stage's butterfly on positions 2j and 2j+1 gives x[rev8(j)] on both outputs, where rev8 reverses the 8 bits of j. Stage 1 therefore reads one sample and one window word, and writes both positions, in every cycle. Stage 1 has no scaling.

Later stages
~~~~~~~~~~~~

Stage s (2 to 9) has span h = 2^(s-1). Butterfly b (0 to 255) has group g = b >> (s-1) and index k = b mod h. It combines positions p = 2hg + k and q = p + h with the twiddle index t = k * 256 / h::

    c  =  C[t]        if t <= 128  else  -C[256 - t]
    sn =  C[128 - t]  if t <= 128  else   C[t - 128]
    tr = (br * c + bi * sn) >>> 16
    ti = (bi * c - br * sn) >>> 16
    a' = sat((ar + tr) >>> sh, 16) + j sat((ai + ti) >>> sh, 16)
    b' = sat((ar - tr) >>> sh, 16) + j sat((ai - ti) >>> sh, 16)

where a = ar + j ai is at position p and b = br + j bi at q. The cosine is read from address t or 256 - t in the first cycle of the butterfly, and the sine from 128 - t or t - 128 in the second.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The stage shift sh of stage s follows from m, the largest of |real| and |imaginary| over every output of stage s - 1 (with |-32768| = 32768): sh = 2 if m >= 16384, 1 if m >= 8192, and 0 otherwise. A butterfly grows a component by at most 1 + sqrt(2), so inputs below 8192, 16384 and 32768 stay below 32768 with shifts of 0, 1 and 2. The saturation is a safeguard that the bench does not expect to act. The echo's block exponent is e = sum of sh over stages 2 to 9 (0 to 16). A stage starts reading only after the previous stage's last write, which takes the pipeline drain of each stage.

Detection and averaging
~~~~~~~~~~~~~~~~~~~~~~~

For bin k (0 to 511) the power is ``P = re^2 + im^2`` (32 bits unsigned) and the aligned value is ``v = P << 2e``. It is converted to the waveform format: ``M = v, E = 0`` if v < 2^26, else ``M = v >> (msb(v) - 25), E = msb(v) - 25``. The first echo of a period writes this word. Every later echo reads the bin and writes the sum::

    big, small = (A, B) if A.E >= B.E else (B, A)
    d = big.E - small.E
    S = big.M + (small.M >> d if d < 26 else 0)
    E = big.E
    if S >= 2^26: S = S >> 1; E = E + 1
    if E > 63: S = 2^26 - 1; E = 63

Normalized words (M bit 25 set whenever E > 0) stay normalized under this sum, so the word with the larger exponent is the larger value. The detector keeps the largest exponent written into the buffer during the period, which is the waveform exponent ``Emax``, since no bin ever falls.

Periods
~~~~~~~

A period starts with the first echo that the detector accepts into a free buffer, and takes ``NAVG`` from that moment. It closes when its echo count reaches ``NAVG``, or early, before the first bin of an echo whose gate tag differs from the period's. A full period is fitted when ``fit`` was set as the period started and no retracker table is reserved as it closes. A fit that a reservation holds back starts after the release. A buffer is free again once its waveform record has been sent and its fit, if any, is done.

Retracker arithmetic
--------------------

The fit works on a normalized waveform with 16-bit bins. The model of bin k is ``m = N + A D[k] Phi((k - tau) / sigma)``, with the noise N fixed by the initial estimate, and the Newton step is Fisher scoring for speckle (exponential) statistics. The fitted parameters are the amplitude A, the epoch tau and the width sigma. The step is taken in ln A, tau / sigma and ln sigma, which makes the derivatives free of divisions.

Normalization and initial estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bin is read as ``w[k] = M >> (Emax - E + 11)``, and as 0 when that shift reaches 26. When Emax > 0 the largest bin then lies between 16384 and 32767, which leaves the amplitude room to grow. One pass over the bins in order gives::

    peak  = max w[k]
    N     = (sum of w[k] for k = NOISE_START .. NOISE_START + 31) >> 5
    s[k]  = sum of w[k-j] for j = 0..7  -  sum of w[k-j] for j = 8..15     (k >= 15)
    kedge = first k >= 15 with the largest s[k]
    tau0  = (2 kedge - 15) << 6              Q9.7
    A0    = peak - N if peak > N else 0      16 bits
    sigma0 = SIGMA_INIT                      Q5.11

The edge is found as the largest rise between two adjacent 8-bin windows, which is less sensitive to speckle than a rise over single bins. At four looks the start still often lands far from the edge, and such fits fail, so speckled waveforms need more echoes a period to fit reliably. The initial estimate is not held to the bounds, which apply to the steps only.

Pass over the bins
~~~~~~~~~~~~~~~~~~

Before each pass ``inv_s = floor(2^24 / sigma)`` (at most 32768, since sigma >= 512). Lane j takes the bins k with k mod LANES = j, and for each::

    W     = w[k]
    dk    = 128 k - tau                          17 bits signed
    p     = dk * inv_s                           u in Q.20
    idx   = min(511, max(0, (p >>> 15) + 256))
    uq    = sat(p >>> 8, 16)                     u in Q3.12
    Phi   = T[idx] bits 31:16;  phi = T[idx] bits 15:0
    ad    = (A * D[k]) >> 15
    g0    = (ad * Phi) >> 16                     A dM/dA
    m     = N + g0
    gphi  = (ad * phi) >> 16
    g1    = -gphi                                sigma dM/dtau
    g2    = -((gphi * uq) >>> 12)                sigma dM/dsigma
    mf    = max(m, 256)
    b     = msb(mf)
    R     = RECIP[(mf >> (b - 7)) & 127]
    h_i   = sat((g_i * R) >>> b, 24)             g_i / m in Q7.16
    e     = sat(((W - m) * R) >>> b, 26)         (W - m) / m in Q9.16
    f_i   = h_i >>> 8                            Q7.8
    F_ij += f_i * f_j        for ij = 00, 01, 02, 11, 12, 22
    G_i  += (e * f_i) >>> 8

with ``RECIP[x] = floor((2^24 + (257 + 2x) / 2) / (257 + 2x))`` for x = 0 to 127, so that R / 2^b is 2^16 / m to within 0.4%. The accumulators are 48 bits, and the lanes' sums are added after the pass.

Solve
~~~~~

F and G are saturated to 32 bits (Q15.16). Every ``mul`` and ``div`` result, and every value assigned below, is saturated to 32 bits, while the sums inside one line are exact. With ``mul(a, b) = (a * b) >>> 16``, ``div(a, b) = sign(a) * ((|a| << 16) // b)`` and ``floor = max(PIVOT_FLOOR, 1)``::

    d0  = F00                                  fail 1 if d0 < floor
    l10 = div(F01, d0);  l20 = div(F02, d0)
    d1  = F11 - mul(l10, F01)                  fail 1 if d1 < floor
    t   = F12 - mul(l20, F01)
    l21 = div(t, d1)
    d2  = F22 - mul(l20, F02) - mul(l21, t)    fail 1 if d2 < floor
    y0  = G0
    y1  = G1 - mul(l10, y0)
    y2  = G2 - mul(l20, y0) - mul(l21, y1)
    x2  = div(y2, d2)
    x1  = div(y1, d1) - mul(l21, x2)
    x0  = div(y0, d0) - mul(l10, x1) - mul(l20, x2)
    x_i = min(32768, max(-32768, x_i))         at most half a unit a step

Update and ending
~~~~~~~~~~~~~~~~~

::

    A'     = A + ((A * x0) >>> 16)
    tau'   = tau + ((sigma * x1) >>> 20)
    sigma' = sigma + ((sigma * x2) >>> 16)

The bounds are checked first. The step fails with status 2 if A' is outside 1 to 65535, tau' outside ``TAU_MIN`` to ``TAU_MAX`` or sigma' outside ``max(SIGMA_MIN, 512)`` to ``SIGMA_MAX``, and the record then reports the parameters before the step. A fit that fails with status 1 reports the parameters that entered the failing step. The fit converges (status 0) when |tau' - tau| <= ``CONV_TAU``, |sigma' - sigma| <= ``CONV_SIGMA`` and |A' - A| <= A >> 8. After the tenth step without convergence the status is 3. Converged and unconverged fits report the parameters after the last step. The step count is the number of the step in which the fit ended. A zero waveform gives A0 = 0, so F00 = 0 and the fit ends in step 1 with status 1.

Cycle budgets
-------------

The bank is the XOR of all address bits, so the two words of every butterfly lie in different banks. A butterfly of stages 2 to 9 takes two cycles: one reads both words and the cosine, the other writes both results of an earlier butterfly and reads the sine.

.. list-table::
   :header-rows: 1

   * - Step, for one echo
     - Cycles
   * - buffer handoff across the crossing
     - 16
   * - stage 1
     - 256 + drain
   * - stages 2 to 9, 512 each
     - 4,096 + drains
   * - FFT in all, asserted in the RTL
     - at most 4,608
   * - detection: 512 reads and 512 writes of the single-port buffer
     - 1,040
   * - total, against one echo every 6,000 cycles
     - 5,664

A Newton step reads 512 bins through ``LANES`` lanes at one bin every four cycles in each lane, 2,048/``LANES`` cycles, then solves in at most 256 cycles.

.. list-table::
   :header-rows: 1

   * - Step, from the last sample of a period to the new gate on the pads
     - Cycles
   * - handoff, FFT and detection of the last echo
     - 5,664
   * - initial estimate, one bin every two cycles
     - 1,024
   * - ten steps at ``LANES`` = 2, each 1,024 + 256
     - 12,800
   * - loop update and three words on ``rg_*``
     - 200
   * - total, against the limit of 24,000
     - 19,688

Fit length
~~~~~~~~~~

The budgets above are limits. The RTL takes the exact counts below, seen at the ports of ``retrack`` and counted from the cycle in which it takes ``fit_start`` (cycle 0). R is the waveform read latency, the cycles from ``wave_req`` to ``wave_valid``, which is 3 in the chip. P is the step length, 1,253, 913 or 743 cycles at ``LANES`` = 2, 3 or 4. The counts do not depend on the waveform, the registers or the table content, only on R, ``LANES``, the step count n and the way the fit ends.

.. list-table::
   :header-rows: 1

   * - Part of a fit
     - Cycles
   * - initial estimate: bins 0 to 511 are read one every second cycle
     - reads at cycles 3 to 1,025
   * - first read of step 1, after the estimate and the first step's preparation
     - at cycle 1,064 + R
   * - each step, from its first read to the first read of the next: pass, solve, update and the next step's preparation (32 cycles)
     - P
   * - last step, from its first read to ``fit_done``, when it converges, leaves the bounds or is the tenth
     - P - 32 (1,221 at ``LANES`` = 2)
   * - the same, when the solve stops at the first, second or third pivot
     - P - 32 - S, with S = 165, 128 or 66 (1,056, 1,093 or 1,155 at ``LANES`` = 2)

A fit that ends in step n therefore raises ``fit_done`` at cycle::

    C = 1,032 + R + P n - S        S = 0, or 165, 128, 66 for a stop at pivot 1, 2, 3

S is the same at every ``LANES``, and the partition's unit testbench holds every fit to C at ``LANES`` = 2, 3 and 4. In the chip (R = 3) a fit of four steps takes 6,047 cycles and one of ten steps 13,565, and a zero waveform (pivot 1 in step 1) 2,123. With read latencies that change from read to read, only the read that ends the initial estimate moves the fit, so C lies between its values at the shortest and the longest latency. Every step stays inside the budget of 1,280 cycles. The reference model gives C for every fit (``fit_cycles``), and the test vectors carry it. What this count becomes at the pins is given in the interface document (Fit timing).

Internal interfaces
-------------------

The two boundaries below are registered on both sides.

``echo_proc`` holds ``fft``, ``detect``, ``bank0``, ``bank1``, ``twiddle``, ``wave0``, ``wave1`` and the waveform arbiter.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, datapath reset (active low)
   * - ``ibuf_ren``, ``ibuf_addr[8:0]``, ``ibuf_rdata[31:0]``
     - out, out, in
     - input buffer read port; data two cycles after the request
   * - ``echo_ready``, ``echo_half``, ``echo_taken``
     - in, in, out
     - an echo waits in half ``echo_half``; ``echo_taken`` pulses once stage 1 has read it
   * - ``fft_hold``, ``fft_idle``
     - in, out
     - twiddle reservation, and no transform in progress
   * - ``tw_we``, ``tw_addr[7:0]``, ``tw_wdata[31:0]``
     - in
     - twiddle table write
   * - ``cfg_navg[7:0]``, ``cfg_fit``
     - in
     - period length, fitting enabled
   * - ``fit_hold``
     - in
     - retracker tables reserved: full periods are marked ``not_fitted``
   * - ``period_done``, ``period_buf``, ``period_echoes[7:0]``, ``period_flags[2:0]``, ``period_emax[5:0]``, ``period_tag[1:0]``, ``period_fit``
     - out
     - a period has closed (flags: closed early, clipped, not fitted); ``period_fit`` asks for a fit
   * - ``buf_release``, ``buf_release_id``
     - in
     - the buffer's record has been sent and its fit is done
   * - ``rt_req``, ``rt_addr[8:0]``, ``rt_buf``, ``rt_valid``, ``rt_data[31:0]``
     - in, in, in, out, out
     - retracker reads, served in the cycle asked, data with ``rt_valid`` three cycles later
   * - ``tx_req``, ``tx_addr[8:0]``, ``tx_buf``, ``tx_grant``, ``tx_valid``, ``tx_data[31:0]``
     - in, in, in, out, out, out
     - result link reads, served when the retracker does not read

``retrack`` ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, datapath reset (active low)
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test; ``scan_out`` is driven once the chains are stitched
   * - ``fit_start``, ``fit_emax[5:0]``
     - in
     - start a fit of the waveform with this exponent
   * - ``hold``, ``idle``
     - in, out
     - reservation of the erf or decay table, and no fit in progress. ``idle`` is low from the third cycle after ``fit_start`` until ``fit_done``, and ``fit_start`` is ignored while ``hold`` is high.
   * - ``wave_req``, ``wave_addr[8:0]``, ``wave_valid``, ``wave_data[31:0]``
     - out, out, in, in
     - waveform reads, returned in order. The read latency R is 1 to 7 cycles.
   * - ``cfg_sigma_init``, ``cfg_noise_start``, ``cfg_pivot_floor``, ``cfg_conv_tau``, ``cfg_conv_sigma``, ``cfg_tau_min``, ``cfg_tau_max``, ``cfg_sigma_min``, ``cfg_sigma_max``
     - in
     - registers, sampled at ``fit_start``
   * - ``tbl_we``, ``tbl_sel``, ``tbl_addr[8:0]``, ``tbl_wdata[31:0]``
     - in
     - table write, ``tbl_sel`` 0 for erf (every lane), 1 for decay
   * - ``fit_done``, ``fit_status[1:0]``, ``fit_steps[3:0]``, ``fit_tau[15:0]``, ``fit_sigma[15:0]``, ``fit_amp[15:0]``, ``fit_noise[15:0]``
     - out
     - result, held from the ``fit_done`` pulse to the next fit

Clocks
------

``clk`` enters at the southwest pad. ``adc_clk`` and ``cmd_clk`` are asynchronous to it, and in test mode a clock mux behind a wrapper replaces both with ``clk``. ``res_clk`` and ``rg_clk`` come from divider flip-flops on ``clk`` (``res_clk_div``, ``rg_clk_div``) and leave through the same 16 mA pad as their data. The data flip-flops of ``res_*`` and ``rg_*`` run on the falling edge of ``clk`` and are placed with the dividers at the pads.

Clock gates with a test enable sit in front of the FFT, the detector, the lanes and the solver.

The partition has its own tree from its ``clk`` pin, and its clocked views give the latency from that pin to its registers (1.84 to 2.40 ns at slow, without derates). At the top, a root buffer beside the pad drives a trunk under a double-width, double-spacing rule to the tree builder's first branch near the core's centre. The partition's pin is fed straight from the end of the trunk, and the falling-edge flip-flops at the pads get a net of their own from there. Every other sink of the top (registers, SRAM clock pins and the clock gates' subtrees) is then delayed with delay cells and buffers, as high in the tree as the sinks below allow, to the middle of the partition's register latencies. At slow this places every register and SRAM clock pin of both levels about 3.2 ns after the pad, against the limit of 3.5 ns.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``adc_clk``
     - ``clk``
     - echo write count, 3 bits
     - Gray code, two-flop synchronizer
   * - ``clk``
     - ``adc_clk``
     - echo read count, 3 bits
     - Gray code, two-flop synchronizer
   * - ``clk``
     - ``adc_clk``
     - gate generation, 2 bits
     - Gray code, two-flop synchronizer
   * - ``adc_clk``
     - ``clk``
     - input buffer words
     - qualified by the write count
   * - ``cmd_clk``
     - ``clk``
     - FIFO write pointer, 4 bits
     - Gray code, two-flop synchronizer
   * - ``clk``
     - ``cmd_clk``
     - FIFO read pointer, 4 bits
     - Gray code, two-flop synchronizer
   * - ``cmd_clk``
     - ``clk``
     - FIFO words
     - qualified by the write pointer
   * - ``clk``
     - ``adc_clk``
     - ``CTRL.run``, a level, applied when a gate starts
     - two-flop synchronizer
   * - pin
     - ``clk``
     - ``prf_sync``
     - two-flop synchronizer
   * - pin
     - every domain
     - ``rst_n``
     - reset synchronizer
   * - ``clk``
     - ``adc_clk``
     - ADC receiver reset flag
     - two-flop synchronizer, applied as a synchronous clear

Floorplan
---------

Each level is sized so that its cells and SRAMs fill 52% of the core that holds them at the floorplan, tie cells included. The partition's core holds its own cells and SRAMs. The top's own cells and SRAMs fill the top's core less the partition's footprint, which is its outline with the 70 um channel between it and the north and east core edges, because that channel carries the nets of the pads beside the partition. The top is sized at 53%, so that the die stays inside its goal of 6.61 mm2, and lands at 52.7%. The chip figure (both levels' cells and SRAMs over the top's core) is lower, about 48%, because the partition's outline and channel hold less than the top's region does.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (run R11 floorplan)
   * - ``retrack`` core
     - 1,624.8 x 975.2 um, aspect 0.60, 52.0% with 607,949 um2 of cells and 215,694 um2 of SRAMs
   * - ``retrack`` outline
     - 1,645.0 x 997.9 um
   * - top core
     - 1,780.80 x 1,784.16 um, 52.7% with 709,313 um2 of its own cells and SRAMs
   * - die
     - 2,570.40 um square (6.607 mm2), pad ring 393.12 um on each side

The partition spans the north of the core. It stands 70 um clear of the north and east core edges and leaves a channel of 66 um on the west, so that the nets of the west pads beside it reach the logic below. Its four SRAMs sit along its own north edge with their pins facing down into it, and every one of its pins is on its south edge, grouped so that each faces the logic it talks to.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Span of the south edge, from its west end
     - Faces
   * - scan and test
     - 0.02 to 0.08
     - the scan muxes at the ADC pads
   * - ``clk``
     - 0.10
     - the trunk from the south-west pad
   * - ``cfg_*``, ``tbl_*``
     - 0.12 to 0.46
     - ``cmd_rx`` and its registers
   * - ``rst_n``, ``fit_start``, ``fit_emax``, ``hold``, ``idle``
     - 0.46 to 0.52
     - the period queue and fit control
   * - ``wave_*``
     - 0.56 to 0.74
     - ``wave0``, ``wave1`` and their arbiter
   * - ``fit_*``
     - 0.80 to 0.96
     - ``track`` and ``res_tx``

Below the partition the top's SRAMs stand in two rows. The south row holds ``ibuf``, ``bank0`` and ``bank1`` from the west, on the core's south edge with their pins up and 80 um between them. The second row holds ``twiddle`` over ``ibuf`` with its pins down, and ``wave0`` and ``wave1`` over the banks with their pins up. Between the rows lies a band of 184 um for the FFT and the detector. Between the second row and the partition lies a band of 140 um (40 um of halo and 100 um of cells), where the waveform buffers' read registers, their arbiter and the top's registers of the partition's ports stand at the partition's pins. The ADC receiver sits at the west pads beside ``ibuf``, ``track``, ``rg_tx`` and ``res_tx`` at the south and east pads in the south-east, and ``cmd_rx`` under the partition's configuration pins, reached from the north pads through the west channel. Every SRAM keeps a 40 um halo, and the flow scripts derive every size from the synthesized areas.

