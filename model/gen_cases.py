#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py: writes the testbench vector files in tests/cases
# ---------------------------------------------------------------------------
import random
import sys
from pathlib import Path

import aes128
import colm0
import ocb
from engine import (
    Beat,
    Engine,
    Header,
    KeyWrite,
    MODE_COLM0,
    MODE_OCB,
    beat_count,
    frame_beats,
)

RFC_KEY = bytes(range(16))
RFC_NONCE_PREFIX = bytes.fromhex("BBAA998877665544332211")


# ---------------------------------------------------------------------------
# File format
# ---------------------------------------------------------------------------

def beat_line(beat):
    flags = (int(beat.user) << 9) | (int(beat.last) << 8) | beat.keep
    return f"{flags:03x}{beat.data:016x}"


def key_line(write):
    return f"{write.slot:01x}{write.index:02x}{write.share_a:08x}{write.share_b:08x}"


def write_file(path, lines):
    text = f"{len(lines):019x}\n" + "".join(line + "\n" for line in lines)
    path.write_text(text)


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.keys = {}
        self.key_writes = []
        self.beats = []
        self.random_filler = True

    def load(self, slot, key=None, count=aes128.WORDS):
        key = key if key is not None else self.rng.randbytes(16)
        for index, word in enumerate(aes128.key_port_words(key)[:count]):
            mask = self.rng.getrandbits(32)
            self.key_writes.append(KeyWrite(slot, index, word ^ mask, mask))
        if count == aes128.WORDS:
            self.keys[slot] = key
        return key

    def key_for(self, slot):
        # Slots without a key still get a frame; the engine answers KEY_INVALID.
        return self.keys.get(slot, bytes(16))

    def nonce_field(self, mode, nonce=None):
        used = ocb.NONCE_BYTES if mode == MODE_OCB else colm0.NONCE_BYTES
        nonce = nonce if nonce is not None else self.rng.randbytes(used)
        filler = self.rng.randbytes(16 - used) if self.random_filler else bytes(16 - used)
        return nonce + filler

    def encrypt_frame(self, slot, mode, ad, message, nonce=None):
        header = Header(slot, mode, False, False, len(ad), len(message))
        return frame_beats(header, self.nonce_field(mode, nonce), ad, message)

    def decrypt_frame(self, slot, mode, ad, message, release=False, flip=None, nonce=None):
        field = self.nonce_field(mode, nonce)
        body, tag = sections(mode, self.key_for(slot), field, ad, message)
        if flip is not None:
            tag = flip_bit(tag, *flip)
        header = Header(slot, mode, True, release, len(ad), len(message))
        return frame_beats(header, field, ad, body, tag)

    def write(self, directory):
        engine = Engine(masked_check=True, seed=len(self.name))
        for write in self.key_writes:
            engine.write_key(write)
        output = engine.run(self.beats)
        write_file(directory / f"{self.name}.key.hex", [key_line(write) for write in self.key_writes])
        write_file(directory / f"{self.name}.in.hex", [beat_line(beat) for beat in self.beats])
        write_file(directory / f"{self.name}.out.hex", [beat_line(beat) for beat in output])


def sections(mode, key, nonce_field, ad, message):
    # Ciphertext as it appears on the stream: message section and tag section
    if mode == MODE_OCB:
        return ocb.encrypt(key, nonce_field[:ocb.NONCE_BYTES], ad, message)
    ciphertext = colm0.encrypt(key, nonce_field[:colm0.NONCE_BYTES], ad, message)
    return colm0.split_stream(ciphertext, len(message))


def flip_bit(data, byte, bit):
    changed = bytearray(data)
    changed[byte] ^= 1 << bit
    return bytes(changed)


def counting(length):
    return bytes(index & 0xFF for index in range(length))


# ---------------------------------------------------------------------------
# vectors: RFC 7253 Appendix A inputs, OCB on slot 0 and COLM0 on slot 1
# ---------------------------------------------------------------------------

def rfc_inputs():
    # Appendix A: nonce ...00 to ...0F; lengths 0, 8, .., 40 as (A=P), (A only), (P only)
    inputs = [(b"", b"")]
    for length in range(8, 48, 8):
        data = counting(length)
        inputs += [(data, data), (data, b""), (b"", data)]
    return inputs


def case_vectors():
    case = Case("vectors", 1)
    case.random_filler = False
    case.load(0, RFC_KEY)
    case.load(1, RFC_KEY)

    # OCB, sample results of Appendix A
    for index, (ad, message) in enumerate(rfc_inputs()):
        nonce = RFC_NONCE_PREFIX + bytes([index])
        case.beats += case.encrypt_frame(0, MODE_OCB, ad, message, nonce)
        case.beats += case.decrypt_frame(0, MODE_OCB, ad, message, nonce=nonce)

    # COLM0, same inputs with a 64-bit nonce
    for index, (ad, message) in enumerate(rfc_inputs()):
        nonce = RFC_NONCE_PREFIX[:7] + bytes([index])
        case.beats += case.encrypt_frame(1, MODE_COLM0, ad, message, nonce)
        case.beats += case.decrypt_frame(1, MODE_COLM0, ad, message, nonce=nonce)

    return case


# ---------------------------------------------------------------------------
# mixed: 40 messages over all 16 slots, both modes and directions
# ---------------------------------------------------------------------------

AD_LENGTHS = [0, 1, 7, 8, 9, 15, 16, 17, 24, 31, 32, 33, 40, 47, 48]
MESSAGE_LENGTHS = [0, 1, 7, 8, 9, 15, 16, 17, 23, 24, 31, 32, 33, 47, 48, 63, 64, 65, 80, 95, 96]
MESSAGE_COUNT = 40


def tag_flips(rng):
    # One bit in each tag byte, then the last bit of T (bit 0 of byte 15,
    # RFC 7253 order) and the top bit of the 128-bit bus (bit 7 of byte 15).
    flips = [(byte, rng.randrange(8)) for byte in range(15)]
    flips.append((15, rng.randrange(1, 7)))
    flips += [(15, 0), (15, 7)]
    return flips


def case_mixed():
    case = Case("mixed", 2)
    rng = case.rng
    for slot in range(16):
        case.load(slot)

    # Slots: every slot once, then random
    slots = list(range(16))
    rng.shuffle(slots)
    slots += [rng.randrange(16) for _ in range(MESSAGE_COUNT - 16)]

    # Lengths: empty, AD only and the largest first, then random
    lengths = [(0, 0), (13, 0), (48, 96), (0, 96)]
    while len(lengths) < MESSAGE_COUNT:
        lengths.append((rng.choice(AD_LENGTHS), rng.choice(MESSAGE_LENGTHS)))

    # Wrong tags and release before verify
    flips = tag_flips(rng)
    flipped = rng.sample(range(MESSAGE_COUNT), len(flips))
    flip_of = dict(zip(flipped, flips))
    released = set(rng.sample(flipped, 2)) | set(rng.sample(range(MESSAGE_COUNT), 4))

    for index in range(MESSAGE_COUNT):
        mode = MODE_OCB if index % 2 == 0 else MODE_COLM0
        ad = rng.randbytes(lengths[index][0])
        message = rng.randbytes(lengths[index][1])
        nonce = rng.randbytes(ocb.NONCE_BYTES if mode == MODE_OCB else colm0.NONCE_BYTES)
        case.beats += case.encrypt_frame(slots[index], mode, ad, message, nonce)
        case.beats += case.decrypt_frame(
            slots[index], mode, ad, message, index in released, flip_of.get(index), nonce)

    return case


# ---------------------------------------------------------------------------
# invalid: missing keys and framing errors between good messages
# ---------------------------------------------------------------------------

def drop_after(beats, index):
    # tlast early: the frame stops at beat index
    final = beats[index]
    return beats[:index] + [Beat(final.data, final.keep, True)]


def end_late(beats, rng, extra):
    # tlast late: no tlast on the final beat, extra beats up to tlast
    final = beats[-1]
    beats = beats[:-1] + [Beat(final.data, final.keep, False)]
    beats += [Beat(rng.getrandbits(64)) for _ in range(extra - 1)]
    return beats + [Beat(rng.getrandbits(64), last=True)]


def change_keep(beats, index, keep):
    beat = beats[index]
    return beats[:index] + [Beat(beat.data, keep, beat.last)] + beats[index + 1:]


def case_invalid():
    case = Case("invalid", 3)
    rng = case.rng
    for slot in range(8):
        case.load(slot)

    def data(length):
        return rng.randbytes(length)

    # Good, slot 8 missing, good, slot 15 missing, good
    case.beats += case.encrypt_frame(0, MODE_OCB, data(16), data(24))
    case.beats += case.encrypt_frame(8, MODE_OCB, data(8), data(20))
    case.beats += case.decrypt_frame(3, MODE_COLM0, data(5), data(40))
    case.beats += case.decrypt_frame(15, MODE_COLM0, data(16), data(16))
    case.beats += case.decrypt_frame(7, MODE_OCB, data(0), data(33))

    # tlast early in the message section of an encryption
    ad, message = data(16), data(40)
    frame = case.encrypt_frame(1, MODE_OCB, ad, message)
    case.beats += drop_after(frame, 3 + beat_count(len(ad)) + 2)
    case.beats += case.encrypt_frame(2, MODE_COLM0, data(9), data(31))

    # tlast late on a decryption with a good tag
    case.beats += end_late(case.decrypt_frame(4, MODE_COLM0, data(24), data(50)), rng, 2)
    case.beats += case.encrypt_frame(5, MODE_OCB, data(0), data(0))

    # Wrong tkeep on the last AD beat of a decryption with a good tag
    ad = data(13)
    frame = case.decrypt_frame(6, MODE_OCB, ad, data(17))
    case.beats += change_keep(frame, 3 + beat_count(len(ad)) - 1, 0xFF)
    case.beats += case.decrypt_frame(0, MODE_COLM0, data(7), data(64))

    return case


# ---------------------------------------------------------------------------
# long: the 2,048-byte verified-release limit
# ---------------------------------------------------------------------------

def case_long():
    case = Case("long", 4)
    rng = case.rng
    case.load(10)
    case.load(11)
    ad = rng.randbytes(16)
    limit = rng.randbytes(2048)
    longer = rng.randbytes(2064)

    case.beats += case.decrypt_frame(10, MODE_OCB, ad, limit)
    case.beats += case.decrypt_frame(10, MODE_OCB, ad, limit, flip=(rng.randrange(16), rng.randrange(8)))
    case.beats += case.decrypt_frame(11, MODE_COLM0, ad, limit)
    case.beats += case.decrypt_frame(11, MODE_COLM0, ad, limit, flip=(rng.randrange(16), rng.randrange(8)))
    case.beats += case.decrypt_frame(10, MODE_OCB, ad, longer)
    case.beats += case.decrypt_frame(10, MODE_OCB, ad, longer, release=True)
    case.beats += case.decrypt_frame(10, MODE_OCB, ad, longer, release=True, flip=(rng.randrange(16), rng.randrange(8)))
    return case


# ---------------------------------------------------------------------------
# Workloads and key reloads
# ---------------------------------------------------------------------------

def single_encryption(name, seed, slot, mode, ad_length, message_length):
    case = Case(name, seed)
    case.load(slot)
    ad = case.rng.randbytes(ad_length)
    message = case.rng.randbytes(message_length)
    case.beats += case.encrypt_frame(slot, mode, ad, message)
    return case


def reload_keys():
    rng = random.Random(7)
    return rng.randbytes(16), rng.randbytes(16), rng.randbytes(16)


def case_keys_first():
    first, _, third = reload_keys()
    case = Case("keys_first", 8)
    case.load(5, first)
    case.load(6, third)
    case.beats += case.encrypt_frame(5, MODE_OCB, case.rng.randbytes(16), case.rng.randbytes(1024))
    case.beats += case.encrypt_frame(6, MODE_OCB, case.rng.randbytes(16), case.rng.randbytes(32))
    return case


def case_keys_second():
    _, second, _ = reload_keys()
    case = Case("keys_second", 9)
    case.load(5, second)
    case.beats += case.encrypt_frame(5, MODE_OCB, case.rng.randbytes(16), case.rng.randbytes(32))
    return case


def case_half():
    case = Case("half", 10)
    case.load(9, count=21)
    case.beats += case.encrypt_frame(9, MODE_OCB, case.rng.randbytes(16), case.rng.randbytes(32))
    return case


# ---------------------------------------------------------------------------
# reload: all 16 slots used, then loaded again with new keys
# ---------------------------------------------------------------------------

def reload_messages():
    # One message per slot, the same in both streams, so a stale key changes every result
    rng = random.Random(12)
    messages = []
    for slot in range(16):
        mode = MODE_OCB if slot % 2 == 0 else MODE_COLM0
        nonce = rng.randbytes(ocb.NONCE_BYTES if mode == MODE_OCB else colm0.NONCE_BYTES)
        ad = rng.randbytes(rng.choice([0, 8, 13]))
        message = rng.randbytes(rng.choice([16, 24, 40]))
        messages.append((slot, mode, slot >= 12, ad, message, nonce))
    return messages


def case_reload(name, seed):
    case = Case(name, seed)
    for slot in range(16):
        case.load(slot)
    for slot, mode, decrypt, ad, message, nonce in reload_messages():
        if decrypt:
            case.beats += case.decrypt_frame(slot, mode, ad, message, nonce=nonce)
        else:
            case.beats += case.encrypt_frame(slot, mode, ad, message, nonce)
    return case


# ---------------------------------------------------------------------------
# late_keys: slot 3 reloaded while its message waits behind slot 15
# ---------------------------------------------------------------------------

LATE_LONG_LENGTH = 3000
LATE_MESSAGE_LENGTH = 32


def late_keys():
    rng = random.Random(14)
    return rng.randbytes(16), rng.randbytes(16), rng.randbytes(16)


def case_late_keys(name, seed, second):
    # Both files carry the same frames, so each key of slot 3 has its own results
    first_key, second_key, queue_key = late_keys()
    case = Case(name, seed)
    case.load(3, second_key if second else first_key)
    case.load(15, queue_key)
    rng = random.Random(15)

    # Queue: one long message and two short ones on slot 15
    case.beats += case.encrypt_frame(15, MODE_OCB, rng.randbytes(16), rng.randbytes(LATE_LONG_LENGTH),
                                     rng.randbytes(ocb.NONCE_BYTES))
    case.beats += case.encrypt_frame(15, MODE_OCB, b"", rng.randbytes(16), rng.randbytes(ocb.NONCE_BYTES))
    case.beats += case.decrypt_frame(15, MODE_COLM0, rng.randbytes(8), rng.randbytes(24),
                                     nonce=rng.randbytes(colm0.NONCE_BYTES))

    # Messages on slot 3: OCB and COLM0, encrypt then decrypt
    for mode in (MODE_OCB, MODE_COLM0):
        size = ocb.NONCE_BYTES if mode == MODE_OCB else colm0.NONCE_BYTES
        ad = rng.randbytes(8)
        message = rng.randbytes(LATE_MESSAGE_LENGTH)
        case.beats += case.encrypt_frame(3, mode, ad, message, rng.randbytes(size))
        case.beats += case.decrypt_frame(3, mode, ad, message, nonce=rng.randbytes(size))
    return case


# ---------------------------------------------------------------------------
# late_sections: decryptions with good tags, then OCB frames with AD
# ---------------------------------------------------------------------------

def case_late_sections():
    case = Case("late_sections", 16)
    rng = case.rng
    case.load(7)

    # Tag section held back: both modes, every pairing of lengths, both release rules
    for mode in (MODE_OCB, MODE_COLM0):
        for ad_length in (0, 13, 24):
            for message_length in (0, 16, 100):
                for release in (False, True):
                    case.beats += case.decrypt_frame(7, mode, rng.randbytes(ad_length),
                                                     rng.randbytes(message_length), release)

    # Nonce held back: the frames from the first encryption on. The low six bits of the nonce set the shift
    # of Stretch, one large and one middle value.
    for bottom, decrypt in ((63, False), (39, True)):
        nonce = rng.randbytes(ocb.NONCE_BYTES - 1) + bytes([(rng.randrange(4) << 6) | bottom])
        ad, message = rng.randbytes(24), rng.randbytes(16)
        if decrypt:
            case.beats += case.decrypt_frame(7, MODE_OCB, ad, message, nonce=nonce)
        else:
            case.beats += case.encrypt_frame(7, MODE_OCB, ad, message, nonce)
    return case


def all_cases():
    return [
        case_vectors(),
        case_mixed(),
        case_invalid(),
        case_long(),
        single_encryption("workload_ocb", 5, 2, MODE_OCB, 16, 2048),
        single_encryption("workload_colm", 6, 3, MODE_COLM0, 16, 1024),
        case_keys_first(),
        case_keys_second(),
        case_half(),
        case_reload("reload_first", 11),
        case_reload("reload_second", 12),
        case_late_keys("late_keys_first", 17, False),
        case_late_keys("late_keys_second", 18, True),
        case_late_sections(),
    ]


def main():
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else default
    directory.mkdir(parents=True, exist_ok=True)
    for case in all_cases():
        case.write(directory)


if __name__ == "__main__":
    main()
