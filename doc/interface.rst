.. ---------------------------------------------------------------------------
.. interface.rst: ports, framing, registers and protocols of coorg_aead
.. ---------------------------------------------------------------------------

==========================
coorg_aead interface
==========================

1. Overview
===========

coorg_aead encrypts and decrypts messages in OCB (RFC 7253) and COLM0 with
AES-128 and 128-bit tags. Messages arrive as frames on a 64-bit AXI4-Stream
input and leave on a 64-bit AXI4-Stream output. Expanded round keys, already
split into two shares by the chip's key ladder, are written through a key
port into sixteen key slots. Random bits for masking come from an internal
keystream that the chip's TRNG reseeds. Software controls and observes the
block through an AXI4-Lite register file on a clock of half the core rate.

This document gives everything that is visible at the ports and in the
registers. Internal structure is described in the specification.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table.

============ ====== ===== ===========================================================
Port         Dir    Width Description
============ ====== ===== ===========================================================
clk          in     1     Core clock, 137 MHz (7.3 ns)
lite_clk     in     1     Register clock, clk divided by 2; its rising edges coincide
                          with every other rising edge of clk
scan_clk     in     1     Shift clock, 50 MHz, test mode only
rst_n        in     1     Core reset, active low
lite_rst_n   in     1     Register-file reset, active low
scan_mode    in     1     Test mode
scan_en      in     1     Shift enable, effective only in test mode
scan_in      in     16    Scan chain inputs
scan_out     out    16    Scan chain outputs, low outside test mode
============ ====== ===== ===========================================================

2.2 Message stream
------------------

The input and output streams follow AXI4-Stream. Byte i of a beat is
tdata[8i+7:8i] and is qualified by tkeep[i]. Both streams run on clk.

================ ====== ===== ==================================================
Port             Dir    Width Description
================ ====== ===== ==================================================
s_axis_tdata     in     64    Frame data
s_axis_tkeep     in     8     Byte qualifiers
s_axis_tlast     in     1     Final beat of a frame
s_axis_tvalid    in     1
s_axis_tready    out    1
m_axis_tdata     out    64    Output data or status
m_axis_tkeep     out    8
m_axis_tlast     out    1     Final beat of a message's output (the status beat)
m_axis_tuser     out    1     Marks the status beat
m_axis_tvalid    out    1
m_axis_tready    in     1
================ ====== ===== ==================================================

2.3 Key and entropy ports
-------------------------

The key port writes one 32-bit word of each share per transfer. The entropy
port takes one 32-bit TRNG word per transfer. Both use valid/ready
handshakes on clk.

================ ====== ===== ==================================================
Port             Dir    Width Description
================ ====== ===== ==================================================
key_valid        in     1
key_ready        out    1
key_slot         in     4     Key slot 0 to 15
key_index        in     6     Word index 0 to 43, equal to round x 4 + word
key_data_a       in     32    Share A of the word
key_data_b       in     32    Share B of the word
trng_valid       in     1
trng_ready       out    1
trng_data        in     32    Entropy word
================ ====== ===== ==================================================

2.4 Register interface
----------------------

The AXI4-Lite slave runs on lite_clk. AWPROT and ARPROT are not used.

================ ====== ===== ==================================================
Port             Dir    Width Description
================ ====== ===== ==================================================
s_axil_awaddr    in     8     Byte address
s_axil_awvalid   in     1
s_axil_awready   out    1
s_axil_wdata     in     32
s_axil_wstrb     in     4
s_axil_wvalid    in     1
s_axil_wready    out    1
s_axil_bresp     out    2     OKAY (0) or SLVERR (2)
s_axil_bvalid    out    1
s_axil_bready    in     1
s_axil_araddr    in     8
s_axil_arvalid   in     1
s_axil_arready   out    1
s_axil_rdata     out    32
s_axil_rresp     out    2     OKAY (0) or SLVERR (2)
s_axil_rvalid    out    1
s_axil_rready    in     1
irq              out    1     Interrupt, level, on lite_clk
================ ====== ===== ==================================================

3. Data conventions
===================

A 128-bit block is a string of 16 bytes. Byte 0 is the first byte on the
stream and the first input byte of FIPS-197. On the stream, block bytes 0 to 7
form the first beat and bytes 8 to 15 the second. Inside the block, byte k is
held in bits [8k+7:8k].

Multiplication by 2 in GF(2^128) treats the block as a big-endian number, byte
0 most significant, as RFC 7253 section 2 defines it. COLM0 uses the same
field and the same convention.

A secret value x is held as two shares with x = x_a XOR x_b. Round keys
arrive in this form. Message data arrives and leaves in the clear.

4. Message frames
=================

4.1 Input frame
---------------

Every message is one frame on s_axis. The frame sections are listed in the
table in the order in which they arrive. Each section starts on a new beat.

============ ====================== ==============================================
Section      Beats                  Content
============ ====================== ==============================================
header       1                      Command, lengths and key slot (table below)
nonce        2                      16-byte nonce field
AD           ceil(ad_len / 8)       Associated data
message      ceil(msg_len / 8)      Plaintext (encrypt) or ciphertext (decrypt)
tag          2, decrypt only        Received tag
============ ====================== ==============================================

The header beat is laid out as shown in the table. Reserved bits are written as
zero and ignored.

======== ======================== ==================================================
Bits     Field                    Meaning
======== ======================== ==================================================
3:0      key_slot                 Key slot used by the message
4        mode                     0 = OCB, 1 = COLM0
5        decrypt                  0 = encrypt, 1 = decrypt and verify
6        release_before_verify    Decrypt only: stream plaintext before the tag check
7        reserved
23:8     ad_len                   Associated-data length in bytes, 0 to 65,535
55:24    msg_len                  Message length in bytes, 0 to 2^32 - 1
63:56    reserved
======== ======================== ==================================================

OCB uses nonce bytes 0 to 11 as its 96-bit nonce N. COLM0 uses nonce bytes 0
to 7 as its 64-bit nonce. The remaining nonce bytes are ignored.

COLM0 produces msg_len + 16 bytes of ciphertext. The first msg_len bytes are
carried in the message section and the last 16 bytes in the tag section, both
on the output of an encryption and on the input of a decryption. With
l = max(1, ceil(msg_len / 16)) blocks and r = msg_len - 16(l - 1) bytes in the
last one, the message section holds C_1 to C_(l-1) and bytes 0 to r-1 of
C_l, and the tag section holds bytes r to 15 of C_l and bytes 0 to r-1 of
C_(l+1).

tkeep is all ones on every beat except the last beat of the AD section and the
last beat of the message section. When the section length is not a multiple
of 8, that beat carries tkeep with the low (length mod 8) bits set. tlast is
set on the final beat of the frame and on no other beat.

4.2 Framing errors
------------------

The header's lengths define the frame. A frame whose tlast comes before its
final beat is completed with zero beats. A message that is not processed
(KEY_INVALID, TOO_LONG) takes one clk cycle per missing beat, and a processed
message runs at its normal rate. A frame whose final beat lacks tlast is
followed by discarding beats up to and including the next beat with tlast. A
beat whose tkeep differs from section 4.1 is taken as it is, since the lengths
decide which bytes count. Header and nonce beats carry tkeep 0xFF. In each
case a processed message runs to its end and the status beat reports
FRAMING. A verified decryption releases no plaintext. An encryption, and a
decryption with release_before_verify set, have already streamed their
output, which software discards on the FRAMING status.

4.3 Output
----------

Every message produces output ending with one status beat. The output of each
kind of message is listed in the table.

============================================ ==========================================
Message                                      Output
============================================ ==========================================
encrypt                                      ciphertext (msg_len bytes), tag (2 beats),
                                             status
decrypt, release_before_verify = 0,          plaintext (msg_len bytes) and status OK,
msg_len <= 2,048                             or status TAG_MISMATCH alone
decrypt, release_before_verify = 1           plaintext as produced, then status OK or
                                             TAG_MISMATCH
decrypt, release_before_verify = 0,          status TOO_LONG alone
msg_len > 2,048
key slot not valid when processing starts    status KEY_INVALID alone
============================================ ==========================================

Data beats follow the tkeep rule of section 4.1, and bytes outside tkeep
are zero. The status beat has
m_axis_tuser = 1, m_axis_tlast = 1 and m_axis_tkeep = 0xFF, and its fields are
given in the table. m_axis_tlast and m_axis_tuser are never set on data
beats. Messages leave in the order in which their frames arrived.

======== ======================== ==================================================
Bits     Field                    Meaning
======== ======================== ==================================================
6:0      code                     Status code (table below)
7        reserved                 0
11:8     key_slot                 From the header
12       mode                     From the header
13       decrypt                  From the header
14       release_before_verify    From the header
63:15    reserved                 0
======== ======================== ==================================================

The status codes are listed in the table.

===== ================ ==============================================================
Code  Name             Meaning
===== ================ ==============================================================
0     OK               Message processed; for a decryption the tag matched
1     TAG_MISMATCH     Decryption tag did not match
2     KEY_INVALID      The key slot was not valid when processing started
3     TOO_LONG         Verified decryption longer than 2,048 bytes
4     FRAMING          Frame did not follow section 4.1
===== ================ ==============================================================

When several apply, the first in the order KEY_INVALID, TOO_LONG, FRAMING,
TAG_MISMATCH is reported. KEY_INVALID and TOO_LONG are decided when
processing starts, before any data is read.

4.4 Throughput
--------------

With eight S-box lanes, a long OCB message is processed at one block every 20
clk cycles and a long COLM0 message at one block every 40 cycles, provided
that input is offered and output is accepted without stalls. The entry masking
accepts at most one input beat every four cycles in steady state, which is
above both rates.

One message is processed at a time, and each adds a start-up time. The
start-up is counted from the cycle in which the header beat is taken to the
cycle in which the status beat is taken, less the message blocks times the
rate (msg_len divided by 16 and rounded up), with the frame sent without gaps
and the output accepted at once. The table lists it in clk cycles for messages
without associated data and up to 1,000 bytes, and the period at which queued
16-byte messages follow each other, taken between their status beats. The
ranges are the extremes measured at every msg_len from 0 to 1,000 and over 64
queued messages, with twelve seeds for keys, nonces, data and TRNG entropy,
rounded outward to a multiple of 5.

========================================== ================= ================= ===========
Message                                    Start-up          One-block period  Mean period
========================================== ================= ================= ===========
OCB encryption                             190 to 235        215 to 235        225
OCB decryption, release_before_verify 1    230 to 330        325 to 340        331
OCB decryption, release_before_verify 0    225 to 570        325 to 340        331
COLM0 encryption                           265 to 335        325 to 330        328
COLM0 decryption, release_before_verify 1  435 to 535        525 to 535        530
COLM0 decryption, release_before_verify 0  445 to 735        525 to 535        530
========================================== ================= ================= ===========

Each block of associated data adds about 20 cycles. A decryption with
release_before_verify 0 sends its plaintext after the tag check at one beat
every two cycles, so its start-up grows by about 4 cycles per message block.

5. Key slots
============

A key slot holds the eleven round keys K0 to K10 of one AES-128 key in two
shares. Word w of round r (key_index = 4r + w) holds round-key bytes 4w to
4w+3, byte 4w in bits [7:0].

The words of one slot are written in index order 0 to 43. Index 0 starts a
load and marks the slot invalid. Index 43, written after 0 to 42 in order,
marks the slot valid. One load runs at a time. A word that does not continue
it (another slot, or an index out of order) ends it, and its slot stays
invalid until a new load starts at index 0. A word with an index other than 0
for a slot with no load in progress is ignored.

The key port follows the AXI4-Stream handshake rules: key_slot, key_index
and both data words stay stable while key_valid is high until key_ready is
seen. key_ready is decided for the presented payload, so it rises two cycles
after the payload appears at the earliest, and the port takes at most one
word every three cycles.

key_ready is a single-cycle pulse for each word taken. It stays low while the
core is in reset or in test mode, while memory BIST runs or is being started,
while the key slot presented on key_slot is used by a message, and while a
word waits for a cycle without an engine key read. A message uses its slot
from the cycle in which its header beat is taken on s_axis until its status
beat is queued for output, which is at most 20 cycles before that beat is
offered on m_axis while m_axis_tready is high, and can be earlier while
m_axis_tready is low. A load of another slot proceeds while messages run.

A header naming a slot and a word for that slot can be taken in the same
cycle. The word then acts on the slot before the message checks it, and the
rest of the load waits until the message has ended. A word that starts a load
or belongs to one in progress leaves the slot invalid, and the message ends
with KEY_INVALID, unless the word is index 43, which completes the load, so
that the message is processed with the new key.

6. Entropy
==========

The keystream generator takes 32-bit words from the TRNG port whenever one of
its four generators is being reseeded, exactly five words for each reseed.
After a core reset, no generator is seeded, s_axis_tready stays low and no
message starts until three generators have each taken five words and warmed up
for 18 cycles. Exactly 15 words are taken for this, and the fourth generator
is seeded by the first reseed. A reseed is requested through the RESEED
register or by the automatic interval, and replaces one generator at a time
without stalling message processing.

7. Registers
============

7.1 Register map
----------------

All registers are 32 bits wide, and address bits [1:0] are ignored. The
registers are listed in the table. Accesses to addresses not listed, and
accesses that are not whole 32-bit words (wstrb other than 0xF on a write),
answer SLVERR. Other writes to read-only registers answer OKAY and change
nothing. Bits not listed read as zero and ignore writes. WO fields read as
zero, and RW1C bits are cleared by writing 1.

======= ============= ====== ===========================================================
Offset  Name          Access Fields
======= ============= ====== ===========================================================
0x00    ID            RO     [7:0] version (1), [15:8] lanes (8), [23:16] state slots
                             (4), [31:24] key slots (16)
0x04    CONTROL       RW     [0] interrupt enable, message done; [1] tag mismatch;
                             [2] error status; [3] BIST done
0x08    STATUS        RO     [0] engine busy, [1] keystream ready, [2] BIST running,
                             [3] BIST done, [4] BIST passed, [5] core in reset
0x0C    IRQ_STATUS    RW1C   [0] message done (every status beat, whatever its
                             code), [1] tag mismatch (status TAG_MISMATCH), [2] error
                             status (KEY_INVALID, TOO_LONG or FRAMING), [3] BIST done
0x10    RESEED        RW     [0] WO: request a reseed; [31:16] RW: automatic interval
                             in units of 256 clk cycles, 0 = off
0x14    BIST_CONTROL  WO     [0] start memory BIST
0x18    BIST_RESULT   RO     [11:0] failing macros of the last BIST (bit order below)
0x1C    KEY_VALID     RO     [15:0] valid key slots
0x20    MESSAGES      RO     Messages ended with a status beat, whatever its code,
                             since the core reset
0x24    TAG_FAILURES  RO     Messages reported TAG_MISMATCH since the core reset
======= ============= ====== ===========================================================

BIST_RESULT bit order: 0 u_rk_a0, 1 u_rk_a1, 2 u_rk_b0, 3 u_rk_b1, 4 u_ibuf_a,
5 u_ibuf_b, 6 u_obuf_a, 7 u_obuf_b, 8 u_ofs_a0, 9 u_ofs_a1, 10 u_ofs_b0,
11 u_ofs_b1.

ID, CONTROL, IRQ_STATUS and the interval field of RESEED are held in the
register-file domain. STATUS bits 0 to 4, the reseed request, BIST_CONTROL,
BIST_RESULT, KEY_VALID, MESSAGES and TAG_FAILURES belong to the core. STATUS
bit 5 is always readable.

7.2 Interrupt
-------------

irq is high while any IRQ_STATUS bit is set together with its CONTROL enable.
Each event of the core sets its IRQ_STATUS bit once. A write of 1 to an
IRQ_STATUS bit in the same cycle as a new event for that bit leaves the bit
set. Events that occur while the register file is in reset are not recorded.
BIST completion can always be read from STATUS.

7.3 Access rules
----------------

A read and a write may be in progress at the same time, and each is taken
independently; a read and a write offered together need not be taken in the
same cycle. If both address the
same register in the same lite_clk cycle, the read returns the value before
the write. An access to a core-owned register while the core is in reset
answers SLVERR, and a write to one has no effect. A RESEED write with bit 0
set answers SLVERR while the core is in reset and changes nothing, and one
with bit 0 clear writes the interval.

A write of 1 to BIST_CONTROL asks the core to start memory BIST. The core
first holds s_axis_tready and key_ready low, from at most 8 clk cycles after
the later of the write address and write data handshakes, then starts the
BIST if no frame is being received, no message is queued or being processed
and no output is pending. The write response is OKAY if the BIST started and
SLVERR if it was refused, in which case the ports are released again. While
the BIST runs, s_axis_tready and key_ready stay low and m_axis_tvalid is low.
A BIST start while a BIST runs is refused with SLVERR, and the running BIST
goes on.

A requested reseed starts as soon as no other is in progress, whether or not
a TRNG word has been taken. A request made while a reseed is in progress is
kept and starts the next reseed, and further requests before that start are
merged with it. Requests made while the keystream is seeded after a core reset
merge into one reseed after the seeding.

8. Memory BIST
==============

Memory BIST runs March C- (up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
up r0) with a solid and a checkerboard background on all twelve macros, one
row of two macros at a time. When it starts, before its first write, every
key slot is marked invalid and both message buffers are emptied. A key load in
progress must therefore be restarted from index 0. When it ends, STATUS shows
BIST done and the pass bit, BIST_RESULT names the failing macros, and the BIST
done event is raised.

A started BIST holds s_axis_tready and key_ready low for exactly 23,087 clk
cycles, counted from the first cycle of the hold before the idle check to the
last cycle of the run. A refused start holds them for 8 cycles.

A BIST ends only at its normal completion or by a core reset. A reset of the
register file alone does not stop it.

9. Resets
=========

9.1 Reset of one domain
-----------------------

Each domain has its own reset. Assertion and release are both taken at the
domain's own clock edges, so each reset must be held for its minimum length
with the clock running. The effects are listed in the table.

============= ============= ======================================================
Reset         Minimum       Effect
============= ============= ======================================================
rst_n         8 clk cycles  Core: frames in progress and messages in flight are
                            lost without output, buffers emptied, every key slot
                            invalid, keystream unseeded, BIST stopped, counters
                            cleared. Register file: pending commands cleared,
                            core-owned registers answer SLVERR until the core has
                            left reset.
lite_rst_n    4 lite_clk    Register file: registers, pending commands and irq
              cycles        cleared. Core: message traffic, key loads and a running
                            BIST continue; pending commands from the register file
                            are dropped.
============= ============= ======================================================

A reset takes effect at the third rising edge of its domain's clock after
the pin falls, and transfers in those cycles complete normally. No port
accepts a transfer while the logic behind it is in reset:
s_axis_tready, key_ready, trng_ready and m_axis_tvalid are low while the core
is in reset, and the AXI4-Lite ready and valid outputs are low while the
register file is in reset. A transfer that is in progress when its domain
enters reset is abandoned. After release, the first transfer is accepted in
the normal way, with s_axis_tready waiting for the keystream to be seeded.

9.2 Both resets
---------------

Both resets may be asserted in any order and overlap. The block is fully
reset when each has been held for its minimum length.

10. Test mode
=============

Test mode is entered by raising scan_mode with all clocks stopped. Raising
scan_mode clears every core and register-file flip-flop, which includes every
flip-flop that can hold a share, and the clear cannot be bypassed. Then one
pulse of scan_clk with scan_en low ends the clear. From then on scan_en selects shift.

The tester stops the clocks while scan_en changes, with clk and lite_clk high
when scan_en rises and low when it falls, and scan_clk low for at least 10 ns
before both changes. On the delivered layout (run 028) scan_en takes up to
9.191 ns at the slow corner to reach every scan enable and test clock
multiplexer, so each change keeps a least wait from the last clock edge
before it and to the first clock edge after it (1.923 to 8.178 ns), which
the scan description gives step by step.
In shift, only scan_clk runs. The flip-flops are split into four groups of a
quarter each, which shift on the rising edge of scan_clk, about 2.5 ns after
it, on its falling edge and about 2.5 ns after that. In capture, every
flip-flop captures on its functional clock, so with scan_mode high and
scan_en low the register file answers AXI4-Lite accesses as in functional
mode, while the macros stay disabled.

While scan_mode is high, every memory macro is disabled and its clock is
stopped, so no capture can load memory contents. scan_en has no effect while
scan_mode is low. Leaving test mode requires rst_n, which marks every key slot
invalid: with scan_en low, both resets are held low for at least 3 lite_clk
cycles (6 clk cycles) so that the synchronizers fill, the clocks are stopped
low, scan_mode falls, and the resets are then held for their minimum lengths.

The scan chains, their lengths and the shift protocol for product test are
given in the scan description delivered with the layout.
