Coding
======

Every channel runs the same chain, the one that ITU-T J.83 Annex B gives for
64-QAM and 256-QAM. The top level takes a transport packet, puts the framing
checksum in place of its sync byte and cuts the byte stream into 7-bit
symbols. The quad codes the symbols with the Reed-Solomon code, interleaves
them, randomizes them, adds the FEC frame trailer, trellis codes the bit
stream into QAM symbols and interpolates four samples per QAM symbol. This
chapter defines each step to the bit, so the RTL, the reference model
(``model/``) and the testbench give identical sample streams.

Where the standard leaves a detail open, or where we could not check its
text, we settled the detail ourselves. Those places say so, and the table at
the end of the chapter lists them.

.. list-table::
   :header-rows: 1

   * - step
     - level
     - in
     - out
   * - framing checksum
     - top (symbol feed)
     - 188-byte packet
     - 188 bytes, sync byte replaced
   * - symbol packing
     - top (symbol feed)
     - bytes
     - 7-bit symbols
   * - Reed-Solomon code
     - quad
     - 122 symbols
     - 128-symbol block
   * - interleaver
     - quad
     - RS symbols
     - RS symbols, reordered
   * - randomizer and framer
     - quad
     - 60 or 88 blocks of symbols
     - FEC frame (bits)
   * - trellis coder and mapper
     - quad
     - 28 or 38 bits
     - five QAM symbols
   * - interpolator
     - quad
     - QAM symbols
     - four I/Q samples per symbol

Conventions
-----------

Bits go MSB first everywhere. A byte or symbol that is "sent" is sent from its
most significant bit down, and a bit sequence that is read as a number has its
first bit as the MSB.

GF(128) is built on the primitive polynomial :math:`p(x) = x^7 + x^3 + 1`
(ITU-T J.83 Annex B, Reed-Solomon coding). An element is a 7-bit value whose
bit i is the coefficient of :math:`\alpha^i`, so :math:`\alpha` is 0x02 and
:math:`\alpha^7 = \alpha^3 + 1` is 0x09. Addition is XOR. A product is
reduced by XOR with 0x09 for each carry out of bit 6.

Transport packets
-----------------

A packet is 188 bytes, with byte 0 the sync byte 0x47. The feed sends the
packets of a channel back to back, so the byte stream has no gap between
packets.

When a channel has no complete packet buffered at the start of a packet, the
feed sends a null packet instead. The null packet has PID 0x1FFF, payload
only, and continuity counter 0. Its bytes are:

.. list-table::
   :header-rows: 1

   * - byte
     - value
     - content
   * - 0
     - 0x47
     - sync byte (replaced by the checksum like every other)
   * - 1
     - 0x1F
     - error, start and priority flags 0, PID bits 12:8
   * - 2
     - 0xFF
     - PID bits 7:0
   * - 3
     - 0x10
     - not scrambled, payload only, continuity counter 0
   * - 4 to 187
     - 0xFF
     - payload fill

ITU-T H.222.0 (MPEG-2 systems) lets a null packet carry any payload and any
continuity counter. We fix them as above so that null packets are
bit-exact.

Framing checksum
----------------

The sync byte of each packet is replaced by a parity checksum, which lets the
receiver find packet boundaries and detect packet errors (ITU-T J.83 Annex B,
MPEG-2 transport framing, and ANSI/SCTE 07, section 4). The checksum in the
sync position of packet n protects the 187 bytes of packet n-1 that follow its
sync byte, so it is sent right after the bytes it protects.

The code is best defined by the check a receiver makes. The receiver takes
the byte stream as a bit stream :math:`w_n`, MSB first, and filters it with an
FIR filter of 1,504 taps, one packet long. The taps :math:`q_0` to
:math:`q_{1503}` are the first terms of the power series of :math:`1/g(x)`
with :math:`g(x) = 1 + x + x^5 + x^6 + x^8`, so they start 1, 1, 1, 1, 1, 0,
0, 0. In a valid stream the filter output over the eight bit times of every
sync position reads 0x47:

.. math::

   \bigoplus_{l=0}^{1503} q_l \, w_{n-l} = \text{bit } j \text{ of 0x47 (MSB first)},
   \qquad n = \text{bit } j \text{ of a sync position}

Done recursively, the filter is the divider :math:`1/g(x)` fed with
:math:`w_n \oplus w_{n-1507} \oplus w_{n-1511}`. That is the FIR filter
:math:`1 + x^3 + x^7` of the standard, applied one packet back, and a zero
packet after a zero checksum gets the checksum 0x67, which is the offset the
standard gives. We derived the encoder below from this check, because we
could not check the encoder figure of the standard itself. All the parts the
standard names come out of it exactly.

The feed computes the checksum with two registers per channel.

1. R starts at zero at the first bit after a sync position. The 1,496 bits m
   of the packet body go through it MSB first, and for each bit
   f = m XOR R[7], R = (R << 1) & 0xFF, and R is XORed with 0x8D when f is 1.
   This is the divider by g(x) written for MSB-first bits.
2. The checksum is C = R XOR 0x67 XOR M(P), where P is the checksum sent in
   the previous sync position and M(P) is the XOR of the values below for
   every bit of P that is set. P then takes the value of C.

.. list-table::
   :header-rows: 1

   * - bit of P
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - value in M(P)
     - 0x00
     - 0xC6
     - 0x63
     - 0xF7
     - 0xBD
     - 0x5E
     - 0x2F
     - 0xD1

The term M(P) is needed because the receiver's window for bit j of a sync
position starts at bit j+1 of the sync position before, so the previous
checksum is partly inside it.

At a fresh start of the channel (see the last section) R and P are zero, so
the first packet after a fresh start carries 0x67 in its sync position. The
receiver check reads 0x47 there too, as if zeros had gone before. A run of
null packets from a fresh start carries 0x67, 0xE2, 0x6D, 0x70, 0xB5, 0xFC
in its first six sync positions (R is 0x80 for the null packet body).

Symbol packing
--------------

The byte stream, after the checksum substitution, is cut into 7-bit symbols.
The bits are taken MSB first, and every seven bits make one symbol, its first
bit the MSB. Packets and symbols are not aligned. 188 bytes are 214 symbols
and 6 bits, so a packet boundary falls inside a symbol six times in seven,
and the packer simply carries the remaining bits over into the next packet.
At a fresh start the packer is empty and begins with bit 7 of byte 0.

The first symbols of a fresh start on null packets are:

.. list-table::

   * - bytes
     - 0x67 0x1F 0xFF 0x10 0xFF 0xFF ...
   * - symbols
     - 0x33 0x47 0x7F 0x71 0x07 0x7F 0x7F ...

The first RS block of that stream (122 symbols, which end inside the first
packet) gets the check symbols 0x14 0x63 0x78 0x7E 0x67 0x2E.

Reed-Solomon code
-----------------

The code is RS(128,122) over GF(128) with t = 3 (ITU-T J.83 Annex B,
Reed-Solomon coding). It is a (127,122) Reed-Solomon code with the generator

.. math::

   g(x) = \prod_{i=1}^{5} (x + \alpha^i) = x^5 + g_4 x^4 + g_3 x^3 + g_2 x^2 + g_1 x + g_0

extended by one symbol to a length of 128. A block has 122 data symbols
:math:`d_0` to :math:`d_{121}`, in the order they arrive, followed by six
check symbols :math:`p_0` to :math:`p_5`.

The first five check symbols are the remainder of a division,

.. math::

   p_0 x^4 + p_1 x^3 + \dots + p_4 = x^5 d(x) \;\mathrm{mod}\; g(x),
   \qquad d(x) = d_0 x^{121} + d_1 x^{120} + \dots + d_{121}.

As a shift register of five symbols :math:`s_4` (next out) to :math:`s_0`,
all zero at the start of a block, each data symbol d does

.. math::

   f = d + s_4, \qquad s_j \leftarrow s_{j-1} + g_j f \;(j = 4 \dots 1),
   \qquad s_0 \leftarrow g_0 f

and after the last data symbol :math:`p_0 = s_4` and so on down to
:math:`p_4 = s_0`. The coefficients are:

.. list-table::
   :header-rows: 1

   * - coefficient
     - :math:`g_4`
     - :math:`g_3`
     - :math:`g_2`
     - :math:`g_1`
     - :math:`g_0`
   * - value
     - 0x3E
     - 0x2E
     - 0x62
     - 0x46
     - 0x0B
   * - power of :math:`\alpha`
     - 52
     - 116
     - 119
     - 61
     - 15

The sixth check symbol extends the code. With :math:`c_0` to
:math:`c_{126}` the first 127 symbols of the block, it is the value of the
codeword polynomial at :math:`\alpha^6`,

.. math::

   p_5 = c(\alpha^6) = \sum_{i=0}^{126} c_i \, \alpha^{6(126-i)}

which an accumulator e forms by Horner's rule over the 127 symbols,
:math:`e \leftarrow e\,\alpha^6 + c_i`, starting from zero. The block then has
zero syndromes :math:`c(\alpha^i)` for i = 1 to 5 over its first 127
symbols, and :math:`c(\alpha^6) + p_5 = 0`. Its minimum distance is 7. The
standard calls the code extended and gives its length and t. The choice of
:math:`\alpha^6` for the extension symbol is our reading of it.

The RS encoder takes its data symbols straight from the symbol feed, so RS
blocks, like symbols, are not aligned to packets. At a fresh start a block
begins with the first symbol.

Interleaver
-----------

The convolutional interleaver spreads each RS block over many blocks
(ITU-T J.83 Annex B, interleaving). It has I branches. Branch b (0 to I-1)
is a FIFO of b·J symbols, so branch 0 has no delay. A commutator visits the
branches in order 0, 1, ..., I-1, 0, ... and moves on by one branch with every
symbol. At each visit the symbol goes into the FIFO of the branch and the
oldest symbol of that FIFO comes out. A symbol in branch b therefore leaves
b·J·I symbol times after it entered.

.. list-table::
   :header-rows: 1

   * - depth code
     - I
     - J
     - control word
     - deepest branch (symbols)
     - bank contents I(I-1)J/2
   * - 0
     - 128
     - 1
     - 0001
     - 127
     - 8,128
   * - 1
     - 64
     - 2
     - 0011
     - 126
     - 4,032
   * - 2
     - 32
     - 4
     - 0101
     - 124
     - 1,984
   * - 3
     - 16
     - 8
     - 0111
     - 120
     - 960
   * - 4
     - 8
     - 16
     - 1001
     - 112
     - 448

The control word is the one the standard gives for the branch mode (its codes
0000 and 0001 both select 128/1, and we send 0001). Because 128 is a multiple
of every I, the first symbol of every RS block goes into branch 0.

At a fresh start the commutator is at branch 0 for the first symbol and every
FIFO holds zero symbols. The delayed branches therefore first emit zeros, and
the first data symbol of branch b comes out b·J·I symbols after it went in.
The first I symbols out are the first RS symbol followed by I-1 zeros.

A deinterleaver with b·J replaced by (I-1-b)·J restores the RS symbol stream
delayed by I(I-1)J symbols (16,256 symbols at 128/1).

Randomizer and FEC frame
------------------------

The interleaved symbols are grouped into FEC frames (ITU-T J.83 Annex B,
framing). A frame holds the symbols of 60 RS blocks at 64-QAM and of 88 RS
blocks at 256-QAM, counted at the interleaver output, followed by the sync
trailer. The frame is a bit sequence.

.. list-table::
   :header-rows: 1

   * - mode
     - data symbols
     - trailer bits
     - frame bits
     - trellis groups
   * - 64-QAM
     - 7,680
     - 42
     - 53,802
     - 1,921.5
   * - 256-QAM
     - 11,264
     - 40
     - 78,888
     - 2,076

Every data symbol is XORed with the next output of the randomizer before it
is sent, MSB first. The randomizer is a linear feedback shift register over
GF(128) with the polynomial :math:`x^3 + x + \alpha^3` (ITU-T J.83 Annex B,
randomization). We write it as the recurrence

.. math::

   s_{n+3} = s_{n+1} + \alpha^3 s_n

with output :math:`s_n` for data symbol n of the frame and the seed
:math:`s_0 = s_1 = s_2` = 0x7F. In register form it holds
:math:`(a, b, c) = (s_n, s_{n+1}, s_{n+2})`, sends a and steps to
:math:`(b, c, b + \alpha^3 a)`, where :math:`\alpha^3` is 0x08. The sequence
has the full period of :math:`128^3 - 1` symbols. Its first outputs are

0x7F, 0x7F, 0x7F, 0x38, 0x38, 0x7F, 0x63, 0x24, 0x24, 0x0A, 0x16, 0x38.

The randomizer is set to the seed at the start of each frame, so it is reset
during every trailer and at a fresh start. The trailer is not randomized. The
seed and the output tap are our reading of the standard.

The trailer follows the data symbols of the frame:

.. list-table::
   :header-rows: 1

   * - mode
     - sync pattern
     - control word
     - reserved
   * - 64-QAM
     - 28 bits, the four 7-bit symbols 0x75, 0x2C, 0x0D, 0x6C
     - 4 bits
     - 10 bits, zero
   * - 256-QAM
     - 32 bits, 0x71E84DD4
     - 4 bits
     - 4 bits, zero

The control word is the one of the channel's depth code from the interleaver
table. For example, a 64-QAM frame at depth code 2 ends in the 42 bits
1110101 0101100 0001101 1101100 0101 0000000000.

A fresh start begins with the first data symbol of a frame.

Trellis coder and mapper
------------------------

The frame bits run on, frame after frame, without a gap and are cut into
trellis groups: 28 bits at 64-QAM and 38 bits at 256-QAM (ITU-T J.83 Annex B,
trellis coded modulation). Each group gives five QAM symbols. Groups are not
aligned to frames (at 64-QAM a group straddles every second frame boundary),
and at a fresh start the first group begins with the first bit of the first
frame.

Each axis of a QAM symbol is a level L = 2v - (M - 1) with a 3-bit
(64-QAM, M = 8) or 4-bit (256-QAM, M = 16) value v. So 64-QAM levels are the
odd numbers -7 to 7 and 256-QAM levels the odd numbers -15 to 15, both
5-bit signed values. The LSB of v is a trellis coded bit, the MSB is the
output of the differential precoder and the bits between are sent uncoded.
For example, v = 0b101 is the 64-QAM level 3 and v = 0b0110 the 256-QAM
level -3.

The bits of a group, :math:`g_0` first, are assigned as follows. In the
group, symbol k is 0 to 4.

.. list-table::
   :header-rows: 1

   * - field
     - 64-QAM
     - 256-QAM
   * - precoder inputs W, Z of symbol k
     - :math:`g_{4k}`, :math:`g_{4k+1}`
     - :math:`g_{6k}`, :math:`g_{6k+1}`
   * - uncoded I bits of symbol k, high first
     - :math:`g_{4k+2}` (v bit 1)
     - :math:`g_{6k+2}`, :math:`g_{6k+4}` (v bits 2, 1)
   * - uncoded Q bits of symbol k, high first
     - :math:`g_{4k+3}` (v bit 1)
     - :math:`g_{6k+3}`, :math:`g_{6k+5}` (v bits 2, 1)
   * - I coder inputs :math:`u_0` to :math:`u_3`
     - :math:`g_{20}` to :math:`g_{23}`
     - :math:`g_{30}` to :math:`g_{33}`
   * - Q coder inputs :math:`u_0` to :math:`u_3`
     - :math:`g_{24}` to :math:`g_{27}`
     - :math:`g_{34}` to :math:`g_{37}`

**Differential precoder.** The MSBs of I and Q pick the quadrant, and the
precoder sends the information of W and Z as a change of quadrant, which a
receiver can take through a 90 degree phase ambiguity. The precoder keeps a
quadrant number n (0 to 3) and for each symbol does
n = (n + 2W + Z) mod 4. The MSBs of v then are:

.. list-table::
   :header-rows: 1

   * - n
     - I MSB
     - Q MSB
     - quadrant
   * - 0
     - 1
     - 1
     - I > 0, Q > 0
   * - 1
     - 0
     - 1
     - I < 0, Q > 0
   * - 2
     - 0
     - 0
     - I < 0, Q < 0
   * - 3
     - 1
     - 0
     - I > 0, Q < 0

A step of n by one is a rotation by 90 degrees. The standard states the
precoder as bit equations. The quadrant form above, with its order of W and Z,
is our own.

**Convolutional coders.** The I axis and the Q axis each have their own coder.
Both are the 16-state rate 1/2 code with the generators
:math:`G_1 = 1 + x^2 + x^4` (octal 25) and
:math:`G_2 = 1 + x + x^2 + x^3 + x^4` (octal 37), punctured to rate 4/5 with
the matrix P1 = 0001, P2 = 1111. For input :math:`u_t` and the four previous
inputs of the same coder,

.. math::

   y_{1,t} = u_t \oplus u_{t-2} \oplus u_{t-4}, \qquad
   y_{2,t} = u_t \oplus u_{t-1} \oplus u_{t-2} \oplus u_{t-3} \oplus u_{t-4}.

For the four inputs :math:`u_0` to :math:`u_3` of a group the coder sends
five bits, :math:`y_{2,0}, y_{2,1}, y_{2,2}, y_{1,3}, y_{2,3}`, and bit k of
these is the LSB of v on its axis in symbol k. The coder memory runs
on from group to group and across frames.

**Mapping.** For symbol k the I value :math:`v_I` is the binary number
(I MSB, uncoded I bits, I coded bit), the same for Q, and the levels follow
from L = 2v - (M - 1). The five symbols of a group are sent in the order
k = 0 to 4.

The generators and the puncture matrix are those of the standard. The
assignment of group bits to the fields and the order of the five coded bits
are our choice. We could not check them against the standard's figures.

Interpolator
------------

The interpolator shapes the QAM symbols with a square-root raised-cosine
filter at four samples per symbol, with a roll-off of 0.18 at 64-QAM and 0.12
at 256-QAM (ITU-T J.83 Annex B, QAM modulation). It is a polyphase filter of
four phases with ``TAPS`` taps each. ``TAPS`` may be 10 to 14, and the design
uses 10, the value that brings the quad nearest its planned size (see the quad
chapter).

Let :math:`a_m` be the QAM symbol m of the channel, with I and Q levels as
above. The interpolator keeps a history of the last ``TAPS`` symbols. Symbol m
enters the history at its phase 0, and its four samples p = 0 to 3 are

.. math::

   y_{4m+p} = \left( 1 + \sum_{k=0}^{TAPS-1} c_{p,k} \, a_{m-k} \right) \gg 1

for I and for Q separately, where :math:`a_{m-k}` is the entry k symbols old
(k = 0 is the newest). The arithmetic is fixed:

- :math:`c_{p,k}` is a signed 12-bit integer (-2048 to 2047).
- Each product :math:`c_{p,k} L`, with L an odd level of at most 15, fits in
  16 bits signed.
- The sum of the ``TAPS`` products is 20 bits signed.
- The sample is (sum + 1) >> 1 with an arithmetic shift, which rounds half
  up, and is then saturated to -32768 to 32767. With the tables below the
  largest sample of any symbol sequence is at most 14,168 (-7.3 dBFS), which
  leaves the combiner headroom, so the saturation never acts.

**Coefficients.** The prototype filter h has 4·TAPS taps and is the
square-root raised-cosine impulse response sampled at four points per symbol,
centred between its two middle taps and shaped by a Kaiser window with
β = 1:

.. math::

   h_n = \mathrm{srrc}\left(\frac{n - (4\,TAPS - 1)/2}{4}\right) w_n,
   \qquad n = 0 \dots 4\,TAPS - 1

where srrc(t) is the usual impulse response at t symbol periods, with
:math:`\mathrm{srrc}(0) = 1 - \rho + 4\rho/\pi` for roll-off :math:`\rho`,
and w is the Kaiser window of the same length N = 4·TAPS,

.. math::

   w_n = I_0\left(\beta \sqrt{1 - \left(\frac{2n - N + 1}{N - 1}\right)^2}\right) / I_0(\beta).

The polyphase coefficient is

.. math::

   c_{p,k} = \mathrm{round}\left(A \, \frac{h_{4k+p}}{\max_n |h_n|}\right)

with rounding half away from zero. So the two middle taps get the
value A. We take A = 2047 for the 0.18 table and
A = round(2047 · 7 / 15) = 955 for the 0.12 table, so a 256-QAM symbol of
level 15 and a 64-QAM symbol of level 7 give the same peak output. The
generator script ``scripts/gen_srrc_coeffs.py`` writes the tables into
``rtl/quad/srrc_coeff_rom.sv`` and the model computes them with the same code.

For the design's ``TAPS`` = 10 the tables are as follows, roll-off 0.18
first and 0.12 second. Each row is one phase, and column k multiplies the
history entry k symbols old.

.. list-table::
   :header-rows: 1

   * - phase
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 0
     - -23
     - 24
     - -13
     - -27
     - 179
     - 2047
     - -289
     - 163
     - -102
     - 61
   * - 1
     - 12
     - -47
     - 119
     - -277
     - 887
     - 1600
     - -419
     - 206
     - -107
     - 50
   * - 2
     - 50
     - -107
     - 206
     - -419
     - 1600
     - 887
     - -277
     - 119
     - -47
     - 12
   * - 3
     - 61
     - -102
     - 163
     - -289
     - 2047
     - 179
     - -27
     - -13
     - 24
     - -23

.. list-table::
   :header-rows: 1

   * - phase
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 0
     - -5
     - 2
     - 7
     - -29
     - 101
     - 955
     - -127
     - 73
     - -50
     - 35
   * - 1
     - 22
     - -42
     - 75
     - -147
     - 430
     - 754
     - -203
     - 109
     - -66
     - 41
   * - 2
     - 41
     - -66
     - 109
     - -203
     - 754
     - 430
     - -147
     - 75
     - -42
     - 22
   * - 3
     - 35
     - -50
     - 73
     - -127
     - 955
     - 101
     - -29
     - 7
     - 2
     - -5

The window, the centring and the scale are our choice. The tables give:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - MER at 0.18
     - stopband at 0.18
     - MER at 0.12
     - stopband at 0.12
   * - 10
     - 38.7 dB
     - -36.0 dB
     - 30.1 dB
     - -31.2 dB
   * - 11
     - 42.9 dB
     - -40.3 dB
     - 33.8 dB
     - -32.8 dB
   * - 12
     - 47.0 dB
     - -39.0 dB
     - 33.9 dB
     - -33.6 dB
   * - 13
     - 47.0 dB
     - -41.1 dB
     - 37.3 dB
     - -35.2 dB
   * - 14
     - 46.5 dB
     - -41.8 dB
     - 38.2 dB
     - -35.2 dB

Here MER is the ratio of the wanted symbol to the intersymbol interference
after an ideal long matched receive filter, and the stopband is the highest
sidelobe beyond the band edge (1 + ρ)/2 plus 0.1 times the symbol rate.
The command ``python3 -m model quality --taps 10`` computes them from the
model's own tables, together with the passband ripple (0.18 dB at 0.18 and
0.59 dB at 0.12 for the design's ``TAPS`` = 10) and the highest sidelobe
right from the band edge (-19.3 dB and -15.1 dB). The figures for
``TAPS`` = 10 above come from that command.

Note that the fixed arithmetic leaves headroom. The largest sum of
coefficient magnitudes of a phase is 3,724 in the 0.18 table and 1,889 in
the 0.12 table, so a worst-case run of symbols reaches at most 13,034 at
64-QAM and 14,168 at 256-QAM. The output thus stays within 15 bits signed.
Of the other values of ``TAPS``, 14 gives the largest sample, 14,835
(-6.9 dBFS).

**History at a fresh start.** The history holds zeros and the first sample
sent is phase 0 of the first QAM symbol. The first samples therefore come
from the first symbol alone, weighted by the tail coefficients.

Fresh start
-----------

A channel starts afresh when it is enabled and at every rebuild (a change of
its depth code or of its qam256 bit while it is enabled). At a fresh start
every state of the chain is at its start value:

.. list-table::
   :header-rows: 1

   * - state
     - start value
   * - checksum registers R and P
     - zero, so the first sync position carries 0x67
   * - symbol packer
     - empty, next bit is bit 7 of byte 0 of the first packet
   * - RS encoder
     - registers zero, at data symbol 0 of a block
   * - interleaver
     - every FIFO zero, commutator at branch 0
   * - randomizer
     - seed, at data symbol 0 of a frame
   * - frame position
     - data symbol 0 of a frame
   * - trellis group
     - empty, at bit 0 of a group
   * - precoder
     - n = 0
   * - convolutional coders
     - zero memory
   * - interpolator
     - history zero, phase 0

The first packet sent after a fresh start is the packet that was being sent
when the rebuild began, from its first byte. When that packet was a null
packet, or no packet was being sent (at an enable), the feed chooses afresh
at the first symbol request after the rebuild: the next complete buffered
packet, or a null packet when none is buffered.

As an example, a 64-QAM fresh start at depth code 0 on null packets gives the
QAM symbols (-5, -1), (3, 7), (5, -1), (-1, -3), (-1, 7) and the samples
(58, 12), (-30, -6), (-125, -25), (-152, -30), (-94, -92), (136, 66),
(343, 229), (347, 265), with ``TAPS`` = 10.

Reference model and test vectors
--------------------------------

The package ``model/`` implements every step above and a channel model that
takes a list of segments. A segment is one fresh start, given by qam256, the
depth code and the list of packets sent after it, and a segment that is
followed by another also gives the number of samples sent before the next
fresh start. The channel sends null packets when its list runs out. Timing
(when nulls are inserted, when a rebuild happens) is not modelled, so the
caller gives the packet sequence. The model makes the first 20,000 samples of
a channel in well under a second.

The vectors in ``tests/cases/model/`` are written by
``python3 -m model vectors tests/cases/model``. Each file holds the first
4,000 samples of one segment, one sample per line as eight hex digits, I in
the upper four and Q in the lower four, each in two's complement, so the file
can be read with ``$readmemh`` into a 32-bit array.

.. list-table::
   :header-rows: 1

   * - file
     - channel c
     - mode
     - depth code
     - packets
   * - ``ch0_qam64_depth0.hex``
     - 0
     - 64-QAM
     - 0
     - 8 test packets, then nulls
   * - ``ch1_qam256_depth0.hex``
     - 1
     - 256-QAM
     - 0
     - 8 test packets, then nulls
   * - ``ch2_qam64_depth2.hex``
     - 2
     - 64-QAM
     - 2
     - 8 test packets, then nulls
   * - ``ch3_qam256_depth4.hex``
     - 3
     - 256-QAM
     - 4
     - 8 test packets, then nulls
   * - ``null_qam64_depth0.hex``
     - any
     - 64-QAM
     - 0
     - nulls only

Test packet n (0 to 7) of channel c has the bytes:

.. list-table::
   :header-rows: 1

   * - byte k
     - value
   * - 0
     - 0x47
   * - 1
     - 0x01 (flags 0, PID bits 12:8 of PID 0x100 + c)
   * - 2
     - c (PID bits 7:0)
   * - 3
     - 0x10 + (n mod 16) (payload only, continuity counter n)
   * - 4 to 187
     - (c·37 + n·11 + k·5) mod 256

Choices of the project
----------------------

These details are our own, because the standard leaves them open or because
we could not check its text. A change to any of them changes the sample
stream, so it must be made in the model, the RTL and this chapter together.

.. list-table::
   :header-rows: 1

   * - detail
     - section
   * - null packet payload and continuity counter
     - Transport packets
   * - choice of packet after a rebuild that cut a null packet
     - Fresh start
   * - encoder form of the checksum, start values of R and P
     - Framing checksum
   * - extension symbol at :math:`\alpha^6`
     - Reed-Solomon code
   * - control word 0001 for 128/1
     - Interleaver
   * - randomizer recurrence form, output tap and seed
     - Randomizer and FEC frame
   * - order and content of the trailer after the sync pattern
     - Randomizer and FEC frame
   * - group bit assignment, precoder form, coded bit order, level map
     - Trellis coder and mapper
   * - window, centring and scale of the coefficients
     - Interpolator
