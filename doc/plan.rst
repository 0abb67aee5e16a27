==========================
Pintlehook-HEQ design plan
==========================

The design
==========

Pintlehook-HEQ (top module ``heq``) corrects the harmonic distortion of the chip's full-band
capture ADC before its samples reach the channelizer. The ADC delivers four 12-bit real samples
per core cycle, 4.5 GS/s at a 1.125 GHz ``core_clk``. We split that stream into four complex
sub-bands of 562.5 MHz each, build two distortion terms from each band (the square x^2 and the
cubic term x*abs(x)^2), pass each term through a short complex FIR, and subtract each filtered term
from the band where that distortion product lands. The corrected bands leave on the east edge, one
complex sample per band every other cycle.

The FIR taps come from a table of 32 gain states, because the distortion depends on the front-end
gain. When the AGC changes its gain index, the matching set of taps is loaded from the tap store.
In the background an LMS engine captures a block of corrected output and distortion terms, measures
the residual at up to 16 harmonic bins listed by software, and nudges the taps of the active gain
state. Software reaches the registers, the tap store and the capture buffers over AXI4-Lite.

A few words are used throughout. A *frame* is eight consecutive input samples (two valid beats).
Each frame gives one complex sample of each *band* (k = 0 to 3). A *branch* is one distortion term
of one band, numbered br = 2 x band + order, where order 0 is the square and order 1 is the cubic
term, so there are eight branches. TAPS is the number of taps per branch, a parameter of ``heq``
with the range 2 to 4. It is 2, the size whose placed cell count comes nearest 50,000 in the trial
runs of the flow (see `Size`_).

The register map and the behaviour at the ports are in the interface specification
(doc/interface.rst). This document and that one together are the specification.

Notation
--------

All arithmetic is exact integer arithmetic between the rounding points stated below, and the RTL may
order its additions as it likes. Two operators are used.

``rnd(v, s)``
   v / 2^s rounded to nearest with ties away from zero, computed as
   ``(v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s`` with an arithmetic (floor) shift. rnd(v, 0) = v.
   For example rnd(24, 4) = 2, rnd(-24, 4) = -2 and rnd(-23, 4) = -1.

``satN(v)``
   v clamped to [-2^(N-1), 2^(N-1)-1]. The basis terms use ``sym8(v)`` instead, which clamps to
   [-127, 127].

A complex value is a pair (I, Q). A packed complex field of 2N bits is {I[N-1:0], Q[N-1:0]}, with I
in the upper half.

Function
========

Input and frames
----------------

``adc_data`` carries four two's complement samples per valid beat, lane k in bits 12k+11:12k, lane 0
being the oldest. This is the converter's lane order. It matches the parallel-sample bus of
*Development of Compact Phased Array Receivers on RFSoC Prototyping Platforms*, section 4.4.3, where
output m of M carries the sample at time n + m/M of clock cycle n.
Frame n holds the samples x[8n+r] for r = 0 to 7. Beat 0 carries r = 0 to 3 (lane k = r) and beat 1
carries r = 4 to 7. The first valid beat after a core reset is beat 0, and a beat parity bit tracks
the rest. Gaps (``adc_valid`` low) may fall anywhere, also between the two beats of a frame, and
simply delay the frame. The ADC has no ready signal, so the block must take each valid beat.

Analysis bank
-------------

The analysis bank is a critically sampled polyphase filter bank of 8 branches with 8 taps each,
followed by a real 8-point odd-stacked transform. This is the usual polyphase arrangement, as in the
spectrometer of *Development of Compact Phased Array Receivers on RFSoC Prototyping Platforms*,
section 4.4.4. The prototype filter c[l], l = 0 to 63, is a Kaiser-windowed sinc (beta 6, cutoff
fs/16) scaled to a peak of 2047 and held as fixed 12-bit constants::

        0,   -2,   -5,   -9,  -13,  -15,  -13,   -6,    7,   26,   48,   69,   83,   84,   67,   28,
      -33, -109, -191, -263, -307, -304, -238,  -98,  117,  399,  730, 1082, 1422, 1716, 1932, 2047,
     2047, 1932, 1716, 1422, 1082,  730,  399,  117,  -98, -238, -304, -307, -263, -191, -109,  -33,
       28,   67,   84,   83,   69,   48,   26,    7,   -6,  -13,  -15,  -13,   -9,   -5,   -2,    0

Branch r of frame n is::

   v_r[n] = sum over p = 0..7 of (-1)^p * c[8p + 7 - r] * x[8(n-p) + r]
   w_r[n] = rnd(v_r[n], 8)

The samples before the first frame after a core reset count as zero, because reset clears the delay
lines. The coefficients are built as constant (CSD) adder trees. With these coefficients
abs(v_r) is at most 6,651,904, so w_r stays within 25,984 and fits 16 bits without saturation logic.

The (-1)^p sign comes from the odd stacking. Band k is centred on (2k+1) fs/16, and over one frame of
eight samples that centre turns by (2k+1) half turns, so the modulation flips sign from one
polyphase tap to the next. We apply the sign per tap and leave out the matching per-frame sign
(-1)^n. As a result a tone at f appears in band floor(f / 562.5 MHz) at the frequency f modulo
562.5 MHz, sampled at 562.5 MS/s complex. For example a 400 MHz tone turns at 400 MHz, which is
-162.5 MHz, in band 0.

The transform gives band k = 0 to 3 from the eight branch outputs, with the twiddle index
m = ((2k+1) r) mod 16::

   XI_k = sum over r of w_r * Ct[m]
   XQ_k = - sum over r of w_r * St[m]
   band_k[n] = (rnd(XI_k, 15), rnd(XQ_k, 15))

   Ct[m] = round(2048 cos(2 pi m / 16))
         = 2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784, 0, 784, 1448, 1892
   St[m] = round(2048 sin(2 pi m / 16))
         = 0, 784, 1448, 1892, 2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784

The band samples stay within 7,612, so they fit 14 bits without saturation logic as well. A
full-scale tone (amplitude 2047) at a band centre gives a band sample of magnitude about 4120.

The worst sidelobe of the prototype, 536 MHz from the centre of the band that sees it, is 64 dB
down. A tone within about 140 MHz of a band centre therefore reaches the other bands at least 60 dB
down. The band-plan test of model/tone_tests.py checks this at 26, 99 and 132 MHz from every centre
and finds 63.8 dB at worst. A tone near a band edge shows in the bands on both sides of that edge.

.. table:: Band plan

   ====  =================  ===========  =======================
   band  range (MHz)        centre       upper half (MHz)
   ====  =================  ===========  =======================
   0     0 to 562.5         281.25       281.25 to 562.5
   1     562.5 to 1125      843.75       843.75 to 1125
   2     1125 to 1687.5     1406.25      1406.25 to 1687.5
   3     1687.5 to 2250     1968.75      1968.75 to 2250
   ====  =================  ===========  =======================

Basis generators
----------------

Each band has its own generator. It rounds the band sample to 10 bits and saturates it, then rounds
and saturates both terms to 8-bit I/Q::

   u = sat10(rnd(band_I, 4))        w = sat10(rnd(band_Q, 4))
   sq_I = u*u - w*w                 sq_Q = 2*u*w
   square = (sym8(rnd(sq_I, 9)), sym8(rnd(sq_Q, 9)))
   p  = u*u + w*w                   (unsigned, at most 2^19)
   pm = rnd(p, 9)                   (unsigned, at most 1024)
   cube = (sym8(rnd(u*pm, 8)), sym8(rnd(w*pm, 8)))

Since the band samples stay within 7,612, u and w stay within 476 and the saturation to 10 bits
never acts. For example the band 1 sample (I, Q) = (-2097, 234) gives (u, w) = (-131, 15), a
square of (33, -8) and a cube of (-17, 2).

Both terms clip at 127 once the magnitude of (u, w) reaches about 256, that is a band sample of
about 4,090. For example u = w = 181 gives sq_Q = 65,522 and a square of (0, 127). A single tone
gets there only within about 0.1 dB of full scale at a band centre.

For bands 2 and 3 the square is conjugated (Q negated) before it is used anywhere, in the FIR, the
capture buffer and the LMS engine alike. The cubic term is not conjugated. The reason is in
`Harmonic map`_. We write z_br[n] for the term of branch br in frame n, after any conjugation.

Branch FIRs
-----------

Each band has one FIR unit that serves both of its branches with one set of multipliers. The square
branch uses it in the first slot of a frame and the cubic branch one cycle later. The multipliers use
the committed taps, which are the top 8 bits of the 16-bit taps, g_br,t = (I16 >>> 8, Q16 >>> 8)::

   acc_br[n] = sum over t = 0..TAPS-1 of g_br,t * z_br[n-t]        (complex, exact)
   y_br[n]   = (rnd(acc_I, 4), rnd(acc_Q, 4))

One product term is at most 2 x 128 x 127 = 32,512, so abs(acc) is at most 130,048 with four taps
and abs(y) at most 8128, which fits 14 bits without saturation. The z history is kept per branch,
shifts once per frame and is cleared by a core reset.

Harmonic map
------------

The square of a band sample lands where the real second harmonic lands. A tone at f sits at
f mod 562.5 MHz in its band, so its square sits at 2f mod 562.5 MHz, and that is the position of the
real harmonic 2f in whichever band it falls. For example the 400 MHz tone above has its square at
237.5 MHz in band 0, and its harmonic at 800 MHz falls in band 1 at 237.5 MHz. No frequency rotation
is needed.

The x^2 term of band k covers twice the band width around twice the band centre, (2k+1) x 562.5 MHz,
which is always a band edge. Each square branch can therefore be sent to only one of the two bands
beside that edge. We split them so that each band receives one square branch. Where the harmonic
folds about fs/2 (2250 MHz) its spectrum is inverted, and that is why the square of bands 2 and 3 is
conjugated. The cubic term models third-order products close to the tone and stays in its band.

.. table:: Harmonic map

   ==  ===================  ===========  =========  ====================================
   br  term                 destination  conjugate  where the harmonic lands
   ==  ===================  ===========  =========  ====================================
   0   band 0, x^2          band 1       no         562.5 MHz edge
   1   band 0, x abs(x)^2   band 0       no
   2   band 1, x^2          band 3       no         1687.5 MHz edge
   3   band 1, x abs(x)^2   band 1       no
   4   band 2, x^2          band 2       yes        2812.5 MHz, folded to 1687.5 MHz
   5   band 2, x abs(x)^2   band 2       no
   6   band 3, x^2          band 0       yes        3937.5 MHz, folded to 562.5 MHz
   7   band 3, x abs(x)^2   band 3       no
   ==  ===================  ===========  =========  ====================================

So band 0 receives branches 1 and 6, band 1 receives 3 and 0, band 2 receives 5 and 4, and band 3
receives 7 and 2.

With this map the second harmonic of a tone in the upper half of any band is corrected, that is a
tone above 281.25, 843.75, 1406.25 or 1968.75 MHz in bands 0 to 3. As a check for band 2, a 1500 MHz
tone sits at 375 MHz in band 2, its square at 187.5 MHz and, conjugated, at -187.5 MHz, which is
375 MHz. The real harmonic at 3000 MHz folds to 1500 MHz, which is band 2 at 375 MHz.

Known limitation. The harmonic of a tone in the lower half of a band lands in the other band beside
the edge (band 0, 2, 3 and 1 for source bands 0, 1, 2 and 3) and is not corrected. For example a
100 MHz tone has its harmonic at 200 MHz in band 0, but the square branch of band 0 feeds band 1.
That harmonic stays, and the branch's response to the 200 MHz square shows up in band 1 at 200 MHz,
which is an image at 762.5 MHz. No fixed map of eight branches avoids this (design review R4).

Combiner
--------

The combiner gathers, for each destination band d, the cubic branch of band d and the square branch
that lands in d, and subtracts both from the band sample of the same frame, delayed to match::

   D_d      = 16 * band_d[n] - (y_cube of d[n] + y_square into d[n])      (I and Q separately)
   out_d[n] = (sat14(rnd(D_I, 4)), sat14(rnd(D_Q, 4)))

With all taps at zero, which is the state after a core reset, out_d equals band_d. ``chan_data``
carries out_d of all four bands and ``chan_strobe`` is high for one cycle per frame. Between strobes
``chan_data`` holds its value.

Formats and requantization
--------------------------

.. table:: Formats

   ===========================  ================  ===========================================
   quantity                     width             notes
   ===========================  ================  ===========================================
   input sample                 12                two's complement
   prototype coefficient        12 signed         fixed constants
   branch output w_r            16 signed         at most 25,984, no saturation
   transform twiddle Ct, St     magnitude 2048    constants
   band sample                  14 + 14 I/Q       at most 7,612, no saturation
   basis term                   8 + 8 I/Q         range -127 to 127
   tap, stored and adapted      16 + 16 I/Q       top 8 bits used by the FIR
   FIR output y                 14 + 14 I/Q       at most 8128, no saturation
   corrected band               14 + 14 I/Q       on ``chan_data``
   captured output              12 + 12 I/Q       out[13:2], the top 12 bits
   LMS twiddle Wc, Ws           12 signed         magnitude 1024
   LMS projections E', P', Q    16 + 16 I/Q
   LMS step s                   4                 0 to 15
   ===========================  ================  ===========================================

Requantization rounds to nearest with ties away from zero, then saturates. Where a result cannot
leave its width, as in the PFB branches, the transform and the FIRs, there is no saturation logic,
so in the band path only the basis generators and the combiner saturate. Two places take plain top
bits by truncation instead: the 8 bits of each tap that feed the multipliers and the 12 output bits
kept in the capture buffer.

.. table:: Rounding points

   ====================  =========================================
   point                 rule
   ====================  =========================================
   PFB branch            rnd(v, 8)
   transform             rnd(X, 15)
   basis input           sat10(rnd(band, 4))
   square                sym8(rnd(sq, 9))
   power                 rnd(p, 9)
   cube                  sym8(rnd(u * pm, 8))
   committed tap         I16 >>> 8, Q16 >>> 8 (truncation)
   FIR                   rnd(acc, 4)
   combiner              sat14(rnd(D, 4))
   capture               out[13:2] (truncation)
   LMS error             sat16(rnd(E, 14))
   LMS regressor         sat16(rnd(P, 10)), then sat16(rnd(., 10))
   LMS update            sat16(h + rnd(G, s))
   ====================  =========================================

The basis terms saturate symmetrically to [-127, 127] so that conjugation is exact. Negating -128
would give 128, which does not fit 8 bits.

Results must match the Python model in model/ bit for bit.

Pipeline, latency and throughput
--------------------------------

A frame moves one pipeline stage per core cycle behind a valid bit. Each stage's registers are
clock-gated by the valid of the stage before (``heq_clock_gate``), so a register loads once per frame
and the pipeline drains without new input. Only the history registers, the PFB delay lines and the
FIR basis history, shift once per frame. At full rate a new frame enters every other cycle, so two
frames are in flight in alternate stages.

.. table:: Latency budget

   +---------------------+------------------------------------------------+---------+-------+---------+
   | unit                | work                                           | planned | built | grade 2 |
   +=====================+================================================+=========+=======+=========+
   | ``heq_adc_capture`` | input registers, frame assembly                | 3       | 10    | 10      |
   +---------------------+------------------------------------------------+---------+       |         |
   | ``heq_pfb``         | 8 branches x 8 taps, constant adder trees      | 4       |       |         |
   +---------------------+------------------------------------------------+---------+       |         |
   | ``heq_dft``         | 8-point odd-stacked transform, round           | 4       |       |         |
   +---------------------+------------------------------------------------+---------+-------+---------+
   | ``heq_basis``       | x^2 and x abs(x)^2, round and saturate         | 5       | 13    | 13      |
   +---------------------+------------------------------------------------+---------+       |         |
   | ``heq_branch_fir``  | TAPS-tap complex FIR, then the cubic slot      | 4 + 1   |       |         |
   +---------------------+------------------------------------------------+---------+       |         |
   | ``heq_combiner``    | transport register, map and subtract, round    | 3       |       |         |
   |                     | and saturate                                   |         |       |         |
   +---------------------+------------------------------------------------+---------+       |         |
   | ``heq_output``      | ``chan_data``, ``chan_strobe``                 | 1       |       |         |
   +---------------------+------------------------------------------------+---------+-------+---------+
   | total               |                                                | 25      | 23    | 23      |
   +---------------------+------------------------------------------------+---------+-------+---------+

Latency is counted from the cycle in which a frame's first beat is on ``adc_data`` with ``adc_valid``
high to the cycle in which ``chan_strobe`` presents that frame, with the two beats back to back. The
bound is 28 because the echo canceller downstream expects it. As built, the PFB takes three stages
instead of four, the front end up to the band bus takes 10 cycles and the band slice 13. The
workload run of the top-level testbench measures 23 cycles, which leaves five cycles for timing
fixes found later. Speed grade 2 (1.25 GHz) has the same stages, since its trial placement at
800 ps met setup without one (`Release 1.4: speed grade 2`_), and its workload run also measures
23 cycles. In the gaps run every frame came out 22 cycles after its second beat, whatever the
gaps before it, so a gap between the two beats adds its length and nothing else changes the delay.

Throughput is four samples per core cycle, sustained, with no stall, and the workload run measures
4.00. The transport register in the combiner gives the cross-band wires a full cycle, and the
combiner lines up the square result with the cubic result one cycle later.

Tap store and tap registers
---------------------------

The tap store is one 256 x 128 SRAM (``fakeram_256x128`` behind ``heq_sram_256x128``). Word address
{gain[4:0], br[2:0]} holds the taps of branch br for gain state gain, so a bank of one gain is eight
consecutive words. Tap t sits in bits 32t+31:32t as {I16, Q16}. Fields t >= TAPS are stored and read
back over AXI but not used by the data path, and the LMS write-back writes them as zero.

There are two sets of tap registers. The wide set holds the 16-bit taps of 8 branches x TAPS and is
what loads and LMS updates write. The committed set holds only the top 8 bits and feeds the FIRs.
Both are cleared by a core reset. A commit copies the top 8 bits of all wide taps into the committed
set at once. It is timed by the FIR stage's own frame boundary (``commit_allowed``), never between
the square slot and the cubic slot of one frame, so an output frame always uses one tap set entirely,
old or new. It falls in the first cycle that is not a frame's square slot, so with no frames flowing
it follows the load at once.

Bank loader
~~~~~~~~~~~

``agc_gain`` is registered once on ``core_clk`` (agc_reg). The loader keeps held_gain, the gain whose
bank sits in the wide set, with a valid bit held_valid, and a flag stale (see below).

* A load starts when held_valid is 0, when agc_reg differs from held_gain, or on a reload command. It
  reads the eight words of bank agc_reg (br 0 to 7) into the wide set.
* If agc_reg changes during a load, the load restarts for the new gain. Nothing is committed until
  all eight words of a gain equal to the current agc_reg have been read. A reload command during a
  load also restarts it.
* A load that would begin while a register access waits for the store port waits one cycle for
  it. A load that would restart stops instead, the access takes the port in that cycle, and the load
  begins again in the next, from the first word and for the gain then current. Words of the stopped
  load still in flight are dropped, as on a restart.
* When a load begins, held_gain takes its gain and held_valid is cleared. When it completes,
  held_valid is set, stale is cleared and a commit is requested.
* A load, from the moment it is due, discards a running LMS pass that has not started its
  write-back. If the write-back has started, the load waits until its eight words are written and
  committed. This delays a bank switch by about 10 cycles at most.

Because held_valid is cleared by a core reset, the bank of the current gain is loaded right after
a core reset, whatever the gain. Until the commit of a new bank the data path keeps using the
taps it has, so a few frames after a gain change are corrected with the previous gain's taps.

The tap store port serves, in this order of priority, the LMS write-back once started, the bank
load, and AXI accesses (register TAP_CMD). An AXI access is refused the port only while a
write-back or a load is running, and a load that would begin waits for it. A gain index that
changes faster than a load completes would restart the load for ever, which is why a load that
would restart stops for a waiting access. An access therefore waits at most for one
running write-back and the rest of one bank load, whatever ``agc_gain`` does.

An AXI write to the held bank, meaning a gain field equal to held_gain while held_valid is set, or
equal to the gain being loaded, sets stale. If a pass is running and has not started its
write-back, it is discarded. An AXI write that meets a write-back in progress waits and is
performed after it, and then sets stale. While stale is set no pass starts. Stale clears when a
load completes (a reload command or a gain change). In practice software loads new taps into the
active bank, then issues a reload.

Capture buffers
---------------

Each band has a 256 x 64 capture buffer (``fakeram_256x64`` behind ``heq_sram_256x64``). Word n of
each buffer belongs to the n-th captured frame. It holds that frame's corrected output and both
basis terms of the band, with the square as the FIR uses it (conjugated for bands 2 and 3).

.. table:: Capture word of band b

   =======  ===========================
   bits     field
   =======  ===========================
   63:56    zero
   55:44    out_I[13:2] of band b
   43:32    out_Q[13:2]
   31:24    square I
   23:16    square Q
   15:8     cube I
   7:0      cube Q
   =======  ===========================

The buffer port has three users: capture, LMS reads and AXI reads (CAP_CMD). The rules of the LMS
engine and of freeze below keep them apart, so no two meet.

Known limitation. Taking out[13:2] by truncation lowers the captured error by about 1.5 LSB of the
14-bit output on average. The offset is constant, so it shows only at bin 0, where an entry sees a
small error that is not in the output.

LMS engine
----------

Starting a pass
~~~~~~~~~~~~~~~

A pass is due every 16,384 core cycles while CTRL.lms_enable is 1. The timer counts from the cycle in
which lms_enable became 1, and passes are due at counts 16383, 32767 and so on. Software can also
ask for one with COMMAND.pass. A due or commanded pass starts only if no pass is running, held_valid
is 1, no load is pending or active, no commit is pending (STATUS.bank_valid is 1), stale is 0 and
the engine is not frozen. Otherwise it is skipped and not counted. Once started, a pass runs to its
end unless it is discarded, and clearing lms_enable does not stop it. CTRL.step is latched when the
pass starts.

Phases
~~~~~~

1. Capture. The next 256 frames that reach the capture point (the combiner output) are written to
   words 0 to 255 of all four buffers at once. The first frame captured is the first that
   ``chan_strobe`` presents after the cycle in which the pass begins, from cycle D + 2 for a pass
   that begins on edge D + 1. Gaps in the input just wait. At full rate this takes 512 cycles.

2. Projection and update. For each bin-list entry i = 0 to 15 with its valid bit set, in order, the
   entry names a branch br and a bin m (0 to 255) of a 256-point DFT. The source band is b = br >> 1,
   the order o = br & 1 and the destination d the band of br in the harmonic map. The error e[n] is
   (out_I[13:2], out_Q[13:2]) from buffer d and the regressor z[n] is the basis term of order o from
   buffer b. The entry's BIN register and the valid bits that choose it are read two cycles
   before the entry begins. Buffers d and b are read together, and each frame takes two cycles, the
   error in the first slot and the regressor in the second, because the two projections share three
   multipliers. With k = (m n) mod 256 and the twiddles Wc[k] = round(1024 cos(2 pi k / 256)) and
   Ws[k] = round(1024 sin(2 pi k / 256)), both 12-bit signed::

      E_I = sum over n of e_I*Wc[k] + e_Q*Ws[k]      E_Q = sum over n of e_Q*Wc[k] - e_I*Ws[k]
      P_I = sum over n of z_I*Wc[k] + z_Q*Ws[k]      P_Q = sum over n of z_Q*Wc[k] - z_I*Ws[k]
      E'  = (sat16(rnd(E_I, 14)), sat16(rnd(E_Q, 14)))
      P'  = (sat16(rnd(P_I, 10)), sat16(rnd(P_Q, 10)))

      for t = 0 .. TAPS-1, with k_t = (m t) mod 256:
         Q_I = sat16(rnd(P'_I*Wc[k_t] + P'_Q*Ws[k_t], 10))
         Q_Q = sat16(rnd(P'_Q*Wc[k_t] - P'_I*Ws[k_t], 10))
         G_I = E'_I*Q_I + E'_Q*Q_Q
         G_Q = E'_Q*Q_I - E'_I*Q_Q
         h_br,t = sat16(h_br,t + rnd(G, s))          (I and Q separately, s = CTRL.step)

   Wc - jWs is about 1024 W^k with W = exp(-j 2 pi / 256), the projection kernel. The regressor
   delayed by t taps projects to W^(mt) P, so the update is h_t += 2^-s E conj(W^(mt) P) (design
   review R3). The sums E and P are exact and stay below 2^32. G can reach 2^31 and needs 33 bits.
   The update goes into the wide set right after the entry's projection, so later entries see it.

3. Write-back. The eight words of bank held_gain (br 0 to 7) are written from the wide set, with
   fields t >= TAPS as zero, and a commit follows. PASS_COUNT.completed increments.

A gain change, a reload command or a stale event before phase 3 discards the pass. There is then no
write-back and no commit, PASS_COUNT.discarded increments, and the load that follows restores the
wide set from the store. Phase 3, once started, finishes.

With two cycles per frame in phase 2, each listed entry takes a little over 512 cycles. At full rate
and with all 16 entries valid, a pass must end within 9,000 cycles of its first captured frame, well
inside the 16,384-cycle interval. The lms run of the top-level testbench holds it to that bound and
measures 8,874 cycles from the first captured frame to the fall of STATUS.pass_active.

Step size
~~~~~~~~~

At a listed bin each pass scales the residual by about 1 - g, with the loop gain
g = TAPS abs(P')^2 / 2^(22+s), so the loop is stable for g below 2. P' grows with the square of the
band level for an x^2 branch and with its cube for an x abs(x)^2 branch, so g goes with the fourth
power of the tone amplitude for the first and the sixth power for the second. Software therefore
picks s from the signal level. For example, a tone of amplitude 1024 with s = 6 gives g = 0.51 at
TAPS = 2 (0.77 at three taps), and in the second-order tone tests of model/tone_tests.py its
harmonic falls by at least 31 dB over 12 passes.

Freeze
~~~~~~

CTRL.freeze asks the engine to freeze. STATUS.frozen becomes 1 when freeze is 1 and no pass is
running, so a running pass finishes first. No pass starts while frozen. Capture buffer reads over
AXI (CAP_CMD) are allowed only while frozen, and the buffers then hold the words of the last
capture.

Clocks, resets and modes
========================

Clocks
------

``core_clk`` runs at 1.125 GHz (889 ps). ``axi_clk`` at 562.5 MHz (1,778 ps) comes from the chip's
divide-by-two of ``core_clk`` and is phase-aligned at the pins, so each ``axi_clk`` rising edge
meets a ``core_clk`` rising edge. Both clocks are created on their ports and timed together as
synchronous clocks. There are no asynchronous clocks and no clock groups.

The AXI4-Lite slave (``heq_axi_slave``) runs on ``axi_clk``. The registers and everything they
control (``heq_regs`` and the units behind it) run on ``core_clk``. Requests and responses cross as
single-period synchronous paths, 889 ps on the tight edge pair, with a four-phase level handshake.
The handshake works whichever ``core_clk`` edge an ``axi_clk`` edge falls on, because the two resets
are independent and the core side cannot know the divider's phase. The outcomes at the ports are in
the interface specification.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pin, bounded by a maximum
delay of 889 ps to their synchronizers. Each goes through a two-flop synchronizer (``heq_sync``) in
its own domain and then acts as a synchronous reset, core_reset and axi_reset. No flop has an
asynchronous reset, because the ASAP7 scan flop has none. Each side sees the other side's
synchronized reset as an ordinary synchronous signal. The AXI side stops accepting as soon as it
sees core_reset, which can take one ``axi_clk`` cycle, and its ready outputs are registered, so it
can still accept a transfer on the fourth core edge after the pin falls. The core performs each such
transfer as it would without a reset. For that, ``heq_reset_delay`` makes delayed copies of
core_reset, and the logic behind the transfers leaves operation in three steps. The bank loader, the
LMS engine and the tap registers go first, a few cycles late, so that STATUS, PASS_COUNT and the
frozen test of CAP_CMD still read their state from before the reset, and until then no load, pass or
write-back begins. The tap store and capture buffer access paths and the register block follow once
the last accepted access is done, and the register block's response register once the AXI side has
taken the last answer. The AXI side accepts nothing more until every copy has ended, and it ends a
request with SLVERR only once the response register is in reset. The delays and the edges at the
ports are in the interface specification (Clock crossing). Both clocks must run during reset, and
SRAM contents are not cleared by either reset.

.. table:: What each reset clears

   ==================  =================================================================================
   reset               clears
   ==================  =================================================================================
   ``core_rst_n``      data-path valid bits and the beat parity, PFB and FIR history (to zero), both tap
                       sets (to zero), the bank loader (held_valid = 0), the LMS engine, and all core
                       registers (CTRL, the bin list, TAP_ADDR, TAP_DATA, CAP_ADDR, CAP_DATA, the counters)
   ``axi_rst_n``       the AXI slave and the AXI side of the crossing only
   ==================  =================================================================================

A reset of the AXI domain alone leaves the data path, the registers, the taps and the LMS engine
running. ``adc_valid``, ``chan_strobe`` and ``chan_data`` depend on ``core_rst_n`` alone, so an AXI
reset drops no samples. Both resets together clear the union of the two rows, and either may be
released first.

.. table:: Ports during reset

   =============================================  ====================================  ====================
   port                                           core reset                            AXI reset
   =============================================  ====================================  ====================
   ``adc_valid``, ``adc_data``                    ignored                               taken as usual
   ``chan_strobe``                                0                                     as usual
   ``chan_data``                                  may change from the first cycle,      as usual
                                                  undefined until the first strobe
   ``agc_gain``                                   its bank is loaded after reset        as usual
   ``s_axi_awready``, ``wready``, ``arready``     0 from when the AXI side sees it      0
                                                  until its delayed copies end
   ``s_axi_bvalid``, ``rvalid``                   a pending transfer is answered        0
   =============================================  ====================================  ====================

The minimum lengths follow from what each reset must clear.

``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles, which covers two cycles of
synchronizer and one handshake round trip of two ``axi_clk`` cycles, with two cycles of margin. Each
delayed copy of core_reset is as long as core_reset, so the logic that leaves operation later gets a
reset of the same length, and the AXI side sees the response register's reset on at least one of
its edges. The pipeline itself needs no extra time, because all of its valid bits clear at once.
The wide tap set is cleared through its own write bus and the committed set then copies it, which
takes two cycles.

``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles (8 core cycles). That covers two
``axi_clk`` cycles of synchronizer and one round trip of two ``axi_clk`` cycles, in which the core
side sees axi_reset and drops any response it holds.

core_reset ends at the second or third rising ``core_clk`` edge after ``core_rst_n`` rises,
depending on where the release falls against the synchronizer, and its delayed copies end
correspondingly later. The bank of the current gain starts to load when the loader's copy ends. The
first valid beat taken after core_reset ends is beat 0 of a frame.

Modes and scan
--------------

``func`` is the functional mode, with ``scan_en`` held at 0 by case analysis. ``shift`` is the test
mode at 200 MHz (5 ns) on both clocks, with ``scan_en`` left free and timed, so that shift and
capture paths are both checked. Scan is mux-D on every flop except the first stage of each
synchronizer. Clock gates are transparent while ``scan_en`` is high (``heq_clock_gate`` drives its
SE pin from ``scan_en``).

There are 16 chains and no chain crosses between the clock domains, so no lockup latch is needed.
The 82 ``axi_clk`` flops form one short chain. The other 15 chains hold the ``core_clk`` flops and
are balanced within one flop. The frozen netlist has 8,807 flops, so a chain holds 581 or 582 flops
and takes 2.9 us to load at 200 MHz. Scan flops
replace the plain flops after the floorplan, and the chains are stitched by location after global
placement. Once the clock tree is built they are stitched again, group by group of the flops that
share one clock net, so that a shift hop seldom crosses from an early to a late branch of the tree
(flow/scan_restitch.tcl). The scan ports stand in the RTL, with ``scan_out`` tied low, and are connected by the
flow.

Physical plan
=============

Size
----

TAPS moves the size most, by about 7,000 cells a tap. The trial runs of the flow through placement
gave these cell counts. The synthesized count is the one that Yosys reports, with the five SRAMs,
and the placed count leaves them out:

.. table:: Cell counts of the trial runs

   ====  =================  ============
   TAPS  synthesized        placed
   ====  =================  ============
   2     60,993             61,929
   3     68,062             68,815
   ====  =================  ============

Both lie well above the planning estimate of 45,500 logic cells for TAPS = 3, and TAPS = 2 comes
nearest 50,000, so TAPS is 2. The clock tree and hold repair will still add buffers (design review
R11). The SRAM inputs need a 50 ps hold at every corner, which was estimated at about five buffers
on each of 434 inputs, or about 2,200 cells, and shift-mode hold at about 2,350. Release 1.0 then
had 68,471 cells after routing (run 12), with 46 hold buffers at the SRAM inputs, whose clocks hang
on the register tree, and 3,411 to 3,723 on the shift hops (runs/breakdown-1.0.rst). The flow of
release 1.1 stitches the chains along the clock tree and balances the tree more loosely, and its
trial 2 had 64,094 cells after routing, 28% over the goal (runs/recovery-1.1.rst). TAPS stays at
2, the smallest that the plan accepts.

The core is a 1.5:1 rectangle, wider than tall, sized so that the synthesized cells and the macros
fill 48% of it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 933982d, the netlist that runs 3, 6 and 7 placed and routed. Its
synthesized areas fix the outline:

.. table:: Frozen areas and outline

   ==========================================  ===========
   item                                        um2
   ==========================================  ===========
   61,008 standard cells, 8,807 of them flops  8,415.6
   tap store, 16.72 x 84                       1,404.5
   capture buffers, 4 x 16.72 x 42             2,808.9
   total                                       12,629.0
   core at 48%, 12,629.0 / 0.48                26,310.4
   core as built, 198.45 x 132.30 um           26,254.9
   die as built, 204.93 x 136.62 um            27,997.5
   ==========================================  ===========

A 1.5:1 rectangle of 26,310 um2 is 198.7 x 132.4 um. The floorplan script rounds the height to an
even number of rows and the width to the site grid, which gives 198.45 x 132.30 um at 48.10%. The
die adds 8 rows above and below and 1.5 times that at the sides, so it is 1.5:1 as well. The macros
take 16% of the core. Scan flops, which replace the plain flops after the floorplan, and the cells
that the clock tree and the repairs add bring the routed utilization to about 55%. A later RTL
change needs a reason from a report, a review finding or a failing test. The outline stays as
frozen: release 1.4's RTL, which takes in ECO 1's flags and the mends of the bank loader's port
order, the delayed core resets and the rounded basis input, fills 49.0% of the same core at the
floorplan (12,870 um2), and flow/common.tcl fixes the 490 rows.

Floorplan
---------

Data enters on the west edge, crosses the analysis bank, and runs east along the band bus under the
four band slices. Each slice column takes its band upward, builds its basis terms, runs its FIRs and
combines. The corrected bands leave on the east edge.

::

             north, M5:  agc_gain, s_axi_*   clocks, resets   scan_*
   +-------------------------------------------------------------------------+
   | AXI slave and registers                                                 |
   +-----------+---------+---------+---------+---------+---------+-----------+
   |           |         | slice 0 | slice 1 | slice 2 | slice 3 |           |
   | west, M4  |         | MSB     | MSB     | MSB     | MSB     | east, M4  |
   | adc_*     |         | basis   | basis   | basis   | basis   | chan_*    |
   |           | +-----+ | taps    | taps    | taps    | taps    |           |
   | capture   | |     | | FIR     | FIR     | FIR     | FIR     | output    |
   | PFB       | | tap | | combine | combine | combine | combine | registers |
   | DFT       | |store| | LSB     | LSB     | LSB     | LSB     |           |
   |           | |     | |=========== band bus, west to east ===>|           |
   |           | | MY  | | bank loader, LMS strip                |           |
   |           | |     | |  +---+     +---+     +---+     +---+  |           |
   |           | |     | |  |cap|     |cap|     |cap|     |cap|  |           |
   |           | |    >| |  |< 0|     |< 1|     |< 2|     |< 3|  |           |
   +-----------+-+-----+-+--+---+-----+---+-----+---+-----+---+--+-----------+
             south: SRAMs only, standing upright, pin edges marked > and <

The SRAMs stand upright on the south edge. The fakeram pins are all on one edge, on M4, which is
the west edge in R0. The tap store is mirrored (MY) so that its 84 um pin edge faces east onto the
bank loader and the west end of the LMS strip, and it stands between the analysis-bank column and
slice 0 (design review R10). Capture buffer b is centred under slice b with a routing channel on its
pin side. All SRAM outputs are registered before use, because the fakeram has 218 ps from clock to
output in a typical-only Liberty that sign-off derates by 10%.

Pins are placed in bus order (buses by name, bits from 0 up) and spread evenly over their span of
the die edge, on the 48 nm tracks of M4 and M5. The ADC pins take the whole west edge and the
``chan_`` pins the whole east edge, both on M4 with bit 0 at the south end. On the north edge (M5)
the gain index and AXI pins take the western span, the clocks and resets the centre and the scan
pins the eastern span. The densest span is the AXI one, 111 pins on 75.8 um, which uses 7% of its
tracks.

.. table:: Pins per edge

   =====  ========  ===========================================  ===========  ======  =========
   edge   layer     ports                                        span         pins    spacing
   =====  ========  ===========================================  ===========  ======  =========
   west   M4        ``adc_data``, ``adc_valid``                  whole edge   49      2.8 um
   east   M4        ``chan_data``, ``chan_strobe``               whole edge   113     1.2 um
   north  M5        ``agc_gain``, ``s_axi_*``                    10% to 47%   111     0.68 um
   north  M5        clocks and resets                            48% to 52%   4       2.0 um
   north  M5        ``scan_en``, ``scan_in``, ``scan_out``       53% to 90%   33      2.3 um
   south            none                                                      0
   =====  ========  ===========================================  ===========  ======  =========

The spans on the north edge are counted from its west end.

Bit slices. Each slice's basis, tap (the committed 8-bit copy), accumulator and FIR output
registers, 160 a slice at TAPS = 2, are placed by our script in bit order, LSB nearest the band bus,
before global placement. After repair and the clock tree at least 95% of them must still be within
2 um of their scripted site, as reported by the placement check, and the same must hold on the final
database. The script also writes the slice map, which is a hand-off view.

Routing layers. Signals use M2 to M7, with M1 inside the cells, and the flow gives no net a layer of
its own. The cross-band wires (three foreign branch outputs of about 24 bits into each band, and the
four corrected bands going east) run horizontally across the slice columns, the preferred direction
of M2, M4 and M6. These wires cut across the bit-slice columns, so the transport register in the
combiner gives them a full cycle.

Clock tree
----------

Both trees start at the north centre and are built to the same insertion target, because the AXI
crossing is timed as synchronous and the skew between the clocks counts like any other. Insertion
must be at most 350 ps at SS and skew within 80 ps, on each clock and across both, measured by our
script at every register and macro clock pin. The converter interface and the channelizer are
built to the same figure.

The tree is built by flow/cts.tcl in these steps, each for a reason that a run showed (runs/
cts-first-try.rst, cts-second-try.rst and route-first-pass.rst):

1. Every clock gate becomes the SLVT ICGx4 and is cloned, one copy for each group of at most 16 of
   its sinks within 25 um (half perimeter), found by splitting the sinks at the median of their
   wider side. Gates behind other gates are cloned first, so that their copies count as sinks of
   the gate above. The copies share the gate's clock, enable and scan enable, so every register
   sees the same gated clock; equivalence with the synthesized netlist is proved by sign-off. The
   gates are then leaves of the main tree instead of roots of trees of their own, which had made
   the gated branches the latest, at up to 415 ps.
2. The tree builder gets only the two port nets. It builds one tree over the gate copies (clusters
   of 16 within 25 um) and one over the free-running registers (20 within 25 um), with the SLVT
   BUFx12 alone.
3. The free-running registers leave the builder's register tree, whose branch points served
   leaves on both sides of the tap store and came 30 ps late. They are grouped like the gate
   copies (16 within 25 um), and each group gets an SLVT BUFx6f in place of a gate, below the
   least loaded leaf of the gate tree within 25 um. The emptied buffers go.
4. The SRAM clock pins, taken off the net before the tree, each get a BUFx12 at the pin. It is fed
   from the net that drives the nearest leaf buffer of the gate tree, so the SRAM is clocked at
   the depth of the registers. Each clock port gets a BUFx12 beside its pin.
5. Each tree buffer except the two pin buffers is moved to the centre of its loads, the deepest
   first. The builder keeps its branch points off the macros, and those of the west half had
   collapsed onto the tap store's east edge, 60 ps late. A tree buffer whose only load is another
   buffer then stands on that buffer, two stages on one spot, so it goes and the buffer takes its
   input net. The builder's net repair leaves such pairs, and one made a branch of speed grade 2
   the latest by 23 ps, which set the balance's target for every register.
6. Loads more than 65 um from their driver get a buffer at their centre and evenly spaced
   repeaters back to it.
7. Every register is brought within 30 ps of the latest arrival at SS by SLVT BUFx4 delay
   buffers placed as high in the tree as they can serve, both clocks together, in three rounds
   that count 21 ps for one buffer. A register alone gets a chain only when it lacks a whole
   buffer more than the band.
8. The scan chains are stitched again along the tree (see Scan), and hold is repaired with a
   margin of 10 ps on functional paths and 5 ps on the shift hops.

The trees are estimated with M5 wire RC and routed on M5 to M7. The tap registers get no useful
skew.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a late functional change can be made in
metal only on a base whose cells are already drawn. A change of that kind is usually a few gates
and a flop: a set and clear term, a mux, a compare, a register and its scan hop. Each cluster
therefore holds 16 LVT cells that can build such a change within a short wire:

.. table::

   ==========  =====  ==============================================
   cell        count  use
   ==========  =====  ==============================================
   INVx2       2      polarity, a short repeater
   BUFx4       2      a longer wire or a higher fanout
   NAND2xp5    2      any function, with the NOR2
   NOR2xp33    2      any function, a reset term
   AND2x2      1      an enable
   OR2x2       1      a set term, a read bit joined to a bus
   AO22x1      1      a two-input mux or a set-and-hold term
   OAI21xp5    1      a term with a clear
   XOR2xp5     1      a compare or a parity bit
   SDFHx1      1      a register, on a scan chain once used
   TIEHIx1     1      the cluster's tied inputs (and a constant 1)
   TIELOx1     1      the cluster's tied inputs and the flop's clock
   ==========  =====  ==============================================

The clusters stand on a regular grid over the standard-cell area and never over an SRAM or
within 3 um of one. A late change should find a cluster within about 15 um of any register, a
few tens of picoseconds of wire at SS, so the grid pitch is at most 21 um (half its diagonal is
then under 15 um). The core divides into 10 columns and 7 rows of 19.8 by 18.9 um, and 53 of the
70 points are free of the SRAMs. Three more groups of registers get two clusters each, beside the
register block, the combiner and output registers and the LMS strip, placed at free-running
registers of the group, because a spare flop that is used must join a clock leaf gated as its RTL
register is (a flag with no enable joins a free-running group). That gives 59 clusters and 944
cells, 1.5% of release 1.1's cells.

Every input of a spare is tied through its cluster's own tie cells, the flop's clock among them,
and the outputs are left open, so the spares draw only leakage. The flow inserts them in the
clock tree stage after tie-fanout repair (which would otherwise give each tied input a tie cell of
its own) and before the tree is built, marks them do-not-touch so that no repair resizes or
removes them, and the threshold-voltage stage leaves them at LVT. An unused spare flop is on no
scan chain, so our scan and floorplan checks count ``spare_*`` flops apart, and full scan applies
to the functional flops. The spares are counted apart from the design's cells. The clock tree
stage writes each cluster's flop with its distance to the nearest free-running and gated core_clk
registers to reports/spare_cells.txt, and doc/integration.rst tells how a change uses them.

Release 1.2's attempts to make ECO 1 from these spares in metal only showed where the arrangement
falls short (runs/release-1.2.rst). A set term that comes at the end of a long carry chain could
not be reached from spares 20 um or more away, and the best routed attempt (attempt 3) still ended
at -155.2 ps of setup. The chain balance rule below also leaves a used spare flop few places to go.
Two of attempt 3's four flag flops stood 117 and 140 um from their taps, although they were the
nearest spare flops that fitted the clock and chain rules. The next base should therefore place
spare flops with room on a chain beside the critical endpoints. Release 1.2's base is not rebuilt
for this.

Chain balance
~~~~~~~~~~~~~

The tester shifts every chain in parallel, so the load and unload of each pattern take as many
shift cycles as the longest chain holds. The base's 15 core chains hold 582 flops (eight chains)
and 581 flops (seven chains). A flop added to a chain of 582 makes every pattern one shift cycle
longer, 583 cycles or 0.17% more, which is 5 ns a load at the 200 MHz shift clock. The four flags
of ECO 1 go onto four chains of 581 and leave the longest at 582, so the shift time does not
change. We keep the core chains within one flop of each other so that no change lengthens the
longest chain while a shorter one still has room. The cost is the one above, since a used spare
flop may only join a shorter chain. flow/check_floorplan.tcl fails when the core chains differ by
more than one flop.

Release 1.3: ECO 1 in all layers
--------------------------------

Release 1.3 made ECO 1, the sticky saturation flags of the interface specification's version 2,
as a change in all layers on release 1.2's base. From release 1.4 on, the flags are part of rtl/
and each level is laid out whole, so the ECO's scripts described here run only at commit b011894,
the last at which make builds ``heq_eco1``. New cells take free sites beside the logic they
serve, every base cell keeps its place and master, and every net that the change does not touch
keeps its wire. The RTL and testbench change stays in eco/eco1.patch, and sign-off proves the
ECO's netlist equivalent to the patched RTL. The metal-only attempts stay as release 1.2's record
(commits 6e5286b and 502b255).

The new logic is two small modules. eco/heq_eco1_band.v forms one band's set term from the band's
difference registers, not from the end of the combiner's rounding adder. For a 19-bit difference d
the rounded value leaves the 14-bit range exactly when d >= 131,064 or d <= -131,080, because the
rounding adds 8 to a non-negative d and 7 to a negative one before the shift by four. For example
d = 131,064 rounds to 8,192 and is clamped, while 131,063 rounds to 8,191. Each band's clamp is
therefore four comparisons with constants, a few gate levels from a register, ANDed with
``output_valid``. eco/heq_eco1_flags.v holds the four flags, their clear by COMMAND[5:2] and by a
core reset, the STATUS read bits and ID bit 4. In both modules an input whose name ends in ``_n``
is the inverse of the base net it names (a flop's QN or an inverse decode), and ``reset_n`` is the
inverse of core_reset, which clears the flags ahead of a set. eco/clamp_check.sh compares the band
term with the combiner's rounded clamp over every 19-bit difference, and then runs the same bench
with the upper constant at 131,063, which must fail (at that commit; tb/clamp_check.sh now checks
the combiner's own set term).

flow/eco1_synth.tcl maps both modules with the base's cell settings. flow/eco1_cells.tcl then
builds the change in the base's final database, and every new cell's name starts with ``eco1_``:

1. The base's fillers are removed, and the finish stage fills every gap again. They are not named
   as exceptions of the frozen check, which leaves physical cells out of its comparison.
2. The cells of the modules are created and connected to the nets they tap. ``output_valid``
   reaches the four set gates through one new buffer, ``eco1_valid_buffer`` (BUFx4), placed at
   ``corrected_valid_reg``, so that the set gates do not load that register's paths to the
   capture buffers and ``chan_strobe``.
3. Each new cell is placed at the mean of the pins it connects, with the set terms and
   ``output_valid`` left out of the means. The clamp logic then stands beside its difference
   registers and the flag logic beside the register block, and only the set terms cross the die,
   with a full cycle for it. The new cells are legalized with every base cell locked.
4. Each flag flop hangs on the nearest free-running ``core_clk`` group buffer and goes onto one of
   the seven 581-flop core chains, four chains in all (see `Chain balance`_).
5. Every tap in the register block (the core reset, the four request data bits, ``start_write``
   and the three offset decodes) gets a buffer beside its driver, since those nets would
   otherwise run some 40 um to the flag logic. A difference register gets one where its paths
   into the output register would fall under the flow's 25 ps setup margin with the new load.
6. The STATUS bits join the read data at the input with the most setup slack of the OR gate that
   drives each response register, or at the D pin where the driver is of another kind. The new
   term is 0 at every other offset, so any input of an OR serves. ID bit 5, whose register has a
   NAND driver, is set by one AND gate with the inverse ID decode ahead of that driver's input
   with the most slack, and ID bit 4 is cleared at its register's D pin. These gates stand at the
   base gate or register they feed, at SLVT.
7. Delay cells are added only on new endpoints under the 12 ps hold margin whose setup slack
   exceeds 100 ps.

flow/eco1_route.tcl then routes the new and touched nets, with every untouched net whose global
route runs on M1 to M3 over a new cell, beside the kept wires of every other net, and lists any
other wire that changed. Kept wires on the lower layers over a new cell left its pins too little
room: with the touched nets alone the router's last markers stood among the flag logic's cells. flow/eco1_cells.tcl reads the paths of
``corrected_valid_reg`` and of the difference registers on the base and after placement, and
flow/eco1_route.tcl reads timing again after the route. The hand-off count is
the base's cells plus the ECO's against 64,000, which leaves the ECO 239 cells with its buffers
(goal ``placed_cells`` at most 64,944 with the spares).

Release 1.4: speed grade 2
--------------------------

A derivative chip pairs the block with a 5.0 GS/s capture converter, so it needs ``heq`` at
1.25 GHz. Speed grade 2 is that block as a level of its own, ``heq_sg2``: release 1.3's function,
ports and pin order at ``core_clk`` 800 ps and ``axi_clk`` 1,600 ps, in the same kit and corners,
with four samples per cycle. The uncertainty stays at 27 ps for setup and 8 ps for hold, with 5%
OCV, and the port budgets keep their share of the period (constraints/heq_sg2_func.sdc). The shift
mode is the base's. The targets are the base's except for 28.0 mW of logic power, which is release
1.3's 23.39 mW scaled by the frequency with 2.0 mW for faster cells and a smaller Vt recovery, and
68,000 cells after routing without the spares.

The grade's sources are made by make in build/heq_sg2/src: rtl/ and tb/, with a patch of the
grade's own (sg2/heq_sg2.patch) for what its timing needs from the RTL. Since release 1.4 both
levels share rtl/, so a mend reaches both. The same flow scripts build the grade with
``LEVEL=heq_sg2``, which selects the build folder, the sources, the constraints and
flow/heq_sg2.tcl, whose settings override flow/common.tcl (ABC's target of 630 ps and the fixed
outline). A stage rebuilds for the base only when one of its own inputs changes.

The trial placement at 800 ps (runs/sg2-trial.rst) decided the stages. Release 1.3's sources,
synthesized for 630 ps, met setup after placement at SS with +2.5 ps, with scan flops, clock gates,
OCV and uncertainty, against +5.1 ps for the base at 889 ps. No class missed by more than 5% of the
period, so no unit gets a stage. The grade's RTL is rtl/ with sg2/heq_sg2.patch, which writes each
basis sum as one expression of the shifted half products and combines the square's and the power's
corrections in the product stage. It adds no stage and changes no result, so the latency stays 23
cycles and every cycle that the testbench pins is where it was. A change to the grade's RTL from
here on needs a reason from a report, a review finding or a failing test.

The outline follows the specification's rule from the frozen netlist. Its 8,376.6 um2 of cells and
4,213.4 um2 of SRAMs need 26,229 um2 of core at 48%, which the floorplan script rounds to 490 rows
by 198.45 um (47.95%), the base's core. The die is therefore the base's, 204.93 x 136.62 um or
27,998 um2, with the base's macro arrangement, pin sides and pin order. flow/heq_sg2.tcl fixes the
490 rows from the freeze on.

The grade is judged by the testbench on its own design file with the grade's periods, so that the
power check runs the workload at 800 ps. Since the top level cannot make the combiner clamp, the
flags' unit testbench and the clamp check run on the combiner and register block of rtl/, which
both levels share.

The grade's first full pass (runs/sg2-first-pass.rst) went through the base's stages unchanged and
ended at +12.1 ps of setup at SS and +10.9 ps of hold at FF in sign-off, with 63,968 cells without
the spares, 15.6% SLVT, 27.20 mW of logic power and 1.65% of IR drop. Its spares are the base's
clusters. Spare flops with room on a chain beside the combiner, the output registers and the
register block, as release 1.3 showed they are needed, change the clock tree stage's scripts and so
come with a rebuild of both released levels.

Timing budgets
--------------

Sign-off is at SS, 0.63 V and 100 C for setup and at FF as well for hold, with 5% OCV and an
uncertainty of 27 ps for setup and 8 ps for hold. A crossing path between ``axi_clk`` and
``core_clk`` gets one core period. The two trees share no path inside the block, so the derate acts
on both insertions in full.

.. table:: Crossing path, setup at SS

   ==================================================  =======
   item                                                ps
   ==================================================  =======
   tight edge pair                                     889
   setup uncertainty                                   -27
   skew between the clocks, at most                    -80
   5% derate on two insertions of 350 ps, at most      -35
   left for clock to output, logic and setup           747
   ==================================================  =======

On the hold side the same skew and derate, plus 8 ps, must be covered by data delay on crossing paths
whose capture clock arrives late. The crossing bundle is about 80 bits wide (request, write flag,
address, write data one way, response, error flag, read data the other).

Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels, and
a port register whose clock is early or late against that mean loses the difference. The external
delays are given with the ports in the interface specification.

.. table:: Port budgets

   ================================  ==========  ===========  ================  ===========  ==================================
   ports                             period ps   outside ps   left in cycle ps  less 27 ps   what must fit
   ================================  ==========  ===========  ================  ===========  ==================================
   ``adc_data``, ``adc_valid``       889         311 in       578               551          pin to the first capture register
   ``agc_gain``                      889         444 in       445               418          pin to agc_reg
   ``chan_data``, ``chan_strobe``    889         356 out      533               506          output register to pin
   ``s_axi_*`` inputs                1,778       889 in       889               862          pin to the first AXI register
   ``s_axi_*`` outputs               1,778       889 out      889               862          AXI register to pin
   scan ports, ``shift`` mode        5,000       2,000        3,000             2,973        pin to chain, chain to pin
   ================================  ==========  ===========  ================  ===========  ==================================

The gain index has the least room, 418 ps, but its five bits only feed agc_reg. The 49 ADC pins
with 551 ps go straight into the input registers of the capture unit, which sit against the west
edge. The output registers sit against the east pins for the same reason.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every other path is timed against its clocks and the budgets above. The constraints hold five
exceptions in ``func`` and two in ``shift``. There are no multicycle paths, disabled timing arcs or
clock groups, because the two clocks are synchronous in both modes.

.. table:: Timing exceptions

   ===========  ====================  =============================  ==========================================
   mode         exception             objects                        reason
   ===========  ====================  =============================  ==========================================
   func         set_case_analysis 0   ``scan_en``                    Outside test scan_en is held low, which
                                                                     selects every flop's D input and leaves
                                                                     each clock gate to its enable.
   func         set_case_analysis 0   ``scan_in[15:0]``              The scan inputs reach only SI pins, which
                                                                     are unused while scan_en is low.
   func         set_false_path -to    ``scan_out[15:0]``             Nothing samples scan_out outside test,
                                                                     and the shift mode times the same paths.
   func, shift  set_max_delay 889     ``core_rst_n``, ``axi_rst_n``  Each reset pin is asynchronous and enters
                                                                     a two-flop synchronizer, so its wire gets
                                                                     a bound of one functional core period
                                                                     (-ignore_clock_latency) instead of a
                                                                     clocked budget.
   func, shift  set_false_path -hold  ``core_rst_n``, ``axi_rst_n``  An asynchronous pin has no hold
                                                                     requirement at its synchronizer.
   ===========  ====================  =============================  ==========================================

In ``func`` each ``scan_out`` port still has an output delay of 0 at its chain's clock, so it stays
a constrained endpoint under the false path. The two SRAM masters get a derate of 0.90 early and
1.10 late in both modes, twice that of the cells, because they have only a typical view. That makes
their timing harder, so it is not counted as an exception.

The flow's stages after placement (clock tree, routing and ECO) change the functional constraints in
their own sessions. The procedure free_scan_ports in flow/scan_ports.tcl lifts both case analyses
and the ``scan_out`` false path and gives the scan ports the shift mode's minimum budgets, so that
one hold repair covers the functional and the shift paths. These changes are not part of sign-off's
constraints. Sign-off reads the constraint files as committed, and the hand-off SDC is written from
them.

Power grid and IR drop
----------------------

Rails are on M1 and M2 as in the platform grid. Straps run on M5 (2.7 um pitch), M6 (5.4 um) and M7
(10.8 um), the feed straps on M8 and M9 (21.6 um), and the block's VDD and VSS pins are on M9. The
SRAMs draw their current from their M4 bars through the M5 straps alone, so M5 has half the pitch
of M6: at 5.4 um a capture buffer dropped 2.01% in run 6. Static IR drop must be within 2% on each net,
12.6 mV at 0.63 V, measured from the M9 pins. Each SRAM counts as 6 mW, that is 9.5 mA at 0.63 V,
or 30 mW for the five macros. The standard-cell power comes from the activity of the workload run.

Threshold voltage mix
---------------------

Synthesis maps the flops, the clock gates and the tie cell to LVT, and ABC chooses among LVT, RVT
and SLVT for the logic against a 700 ps target. The frozen netlist has 44,734 RVT, 9,512 LVT and
6,762 SLVT cells (11.1%). SLVT is limited to 28% of the cells, the product's Vt mix. LVT is
unrestricted. The clock tree is SLVT throughout (buffers, delay buffers and the gate copies, about
1,260 cells in trial 2 of release 1.1), which keeps insertion under its cap.

From release 1.1, a stage after the ECO (flow/vt_swap.tcl) moves the data-path cells that have
setup slack to spare to a higher flavour, SLVT to LVT and LVT to RVT, since on the workload the
higher flavours draw less internal power as well as less leakage. It keeps 25 ps of setup slack at
SS and 12 ps of hold slack on every cell it swaps, and it leaves the clock network as built.
On trial 7 of release 1.1 it swapped 11,624 cells, 7,321 SDFHx1 flops among them that ended at RVT,
and took the SLVT share from 14.3% to 8.7% (runs/recovery-1.1.rst, Threshold-voltage recovery).

The stage works in rounds at falling slack thresholds (250, 150, 100, 70, 50 and 35 ps), one
flavour step a round. The flavours of a cell share its footprint and pins, so no wire changes.
A cell keeps its swap only if its setup slack at SS stays at or above 25 ps and its hold slack at
or above 12 ps or above what it was before, since the other cells' loads change a little with
each swap. A round that still takes the worst setup or hold slack more than 2 ps under where the
ECO left it, and under those floors, goes back whole, and its worst paths are written to the
reports. The stage writes its swaps as a list, and the finish stage applies the list to the ECO's
database, because extraction in the stage's own session drops the router's patch wires. Spare
cells are left out and keep the LVT they were inserted with.

Registers
=========

The register map, the AXI4-Lite behaviour and the outcome wherever requests meet are in the
interface specification (doc/interface.rst).
