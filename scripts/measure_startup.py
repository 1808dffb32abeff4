#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# measure_startup.py: start-up, slot release and period sweeps
# ---------------------------------------------------------------------------
import argparse
import random
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from engine import MODE_COLM0, MODE_OCB, STATUS_OK, Engine, Header  # noqa: E402
from gen_cases import Case, beat_line, key_line, write_file  # noqa: E402

KEY_SLOTS = 16
SLOT_WORDS = 44

# key_source holds 2,048 words, so a file carries at most 46 frames with their own keys
PART_FRAMES = 40

MAX_LENGTH = 1000
QUEUE_FRAMES = 64
QUEUE_SETTLE = 8
AD_LENGTHS = (0, 16, 32, 64, 256)
AD_MESSAGE_LENGTHS = (0, 1, 16, 17, 160, 800)


@dataclass(frozen=True)
class Kind:
    name: str
    label: str
    mode: int
    decrypt: bool
    release: bool
    rate: int


KINDS = [
    Kind("ocb_enc", "OCB encryption", MODE_OCB, False, False, 20),
    Kind("ocb_dec1", "OCB decryption, release_before_verify 1", MODE_OCB, True, True, 20),
    Kind("ocb_dec0", "OCB decryption, release_before_verify 0", MODE_OCB, True, False, 20),
    Kind("colm_enc", "COLM0 encryption", MODE_COLM0, False, False, 40),
    Kind("colm_dec1", "COLM0 decryption, release_before_verify 1", MODE_COLM0, True, True, 40),
    Kind("colm_dec0", "COLM0 decryption, release_before_verify 0", MODE_COLM0, True, False, 40),
]


@dataclass(frozen=True)
class Run:
    kind: Kind
    seed: int
    what: str
    lengths: tuple

    @property
    def name(self):
        return f"{self.what}_{self.kind.name}_s{self.seed}"

    @property
    def bench_seed(self):
        runs = ("sweep", "ad", "queue")
        return 1000 * self.seed + 10 * KINDS.index(self.kind) + runs.index(self.what)


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def frame(case, kind, slot, ad_length, message_length):
    ad = case.rng.randbytes(ad_length)
    message = case.rng.randbytes(message_length)
    if kind.decrypt:
        return case.decrypt_frame(slot, kind.mode, ad, message, kind.release)
    return case.encrypt_frame(slot, kind.mode, ad, message)


def write_part(prefix, case, output):
    write_file(Path(f"{prefix}.key.hex"), [key_line(write) for write in case.key_writes])
    write_file(Path(f"{prefix}.in.hex"), [beat_line(beat) for beat in case.beats])
    write_file(Path(f"{prefix}.out.hex"), [beat_line(beat) for beat in output])


def check_statuses(output, count):
    statuses = [beat for beat in output if beat.user]
    if len(statuses) != count or any(beat.data & 0x7F != STATUS_OK for beat in statuses):
        raise SystemExit("the model does not end every message with status OK")


# Every frame gets a fresh key in slot (frame mod 16), loaded just before it
def write_alone(prefix, run):
    parts = 0
    for first in range(0, len(run.lengths), PART_FRAMES):
        case = Case(f"{run.name}_{parts}", f"{run.name}-{parts}")
        engine = Engine()
        output = []
        lengths = run.lengths[first:first + PART_FRAMES]
        for index, (ad_length, message_length) in enumerate(lengths):
            slot = index % KEY_SLOTS
            case.load(slot)
            for write in case.key_writes[-SLOT_WORDS:]:
                engine.write_key(write)
            beats = frame(case, run.kind, slot, ad_length, message_length)
            case.beats += beats
            output += engine.run(beats)
        check_statuses(output, len(lengths))
        write_part(f"{prefix}_{parts}", case, output)
        parts += 1
    return parts


# Sixteen keys, then every frame at once on random slots
def write_queue(prefix, run):
    case = Case(f"{run.name}_0", f"{run.name}-0")
    for slot in range(KEY_SLOTS):
        case.load(slot)
    for ad_length, message_length in run.lengths:
        case.beats += frame(case, run.kind, case.rng.randrange(KEY_SLOTS), ad_length, message_length)
    engine = Engine()
    for write in case.key_writes:
        engine.write_key(write)
    output = engine.run(case.beats)
    check_statuses(output, len(run.lengths))
    write_part(f"{prefix}_0", case, output)
    return 1


def write_vectors(folder, run):
    prefix = folder / "vectors" / run.name
    if run.what == "queue":
        return prefix, write_queue(prefix, run)
    return prefix, write_alone(prefix, run)


# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

def run_bench(bench, folder, run, prefix, parts):
    log = folder / "logs" / f"{run.name}.log"
    command = [str(bench), "+test=startup", f"+seed={run.bench_seed}", f"+vectors={prefix}", f"+parts={parts}"]
    if run.what == "queue":
        command.append("+queued")
    with open(log, "w") as output:
        subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, check=False)
    return log


def read_log(run, log):
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if not verdict or verdict[-1] != "BENCH PASS":
        raise SystemExit(f"{run.name}: no BENCH PASS, see {log}")

    records = []
    for line in lines:
        if not line.startswith("MEASURE "):
            continue
        fields = line.split()
        header = Header.unpack(int(fields[1], 16))
        if (header.mode, header.decrypt, header.release) != (run.kind.mode, run.kind.decrypt,
                                                             run.kind.decrypt and run.kind.release):
            raise SystemExit(f"{run.name}: header {fields[1]} is not of kind {run.kind.name}")
        record = {"ad": header.ad_length, "length": header.message_length, "seed": run.seed}
        record.update((fields[i], int(fields[i + 1])) for i in range(2, len(fields), 2))
        blocks = -(-header.message_length // 16)
        record["startup"] = record["status"] - record["header"] - blocks * run.kind.rate
        records.append(record)

    if sorted((r["ad"], r["length"]) for r in records) != sorted(run.lengths):
        raise SystemExit(f"{run.name}: {len(records)} messages measured, {len(run.lengths)} sent")
    return records


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def extreme(records, key, pick):
    best = pick(records, key=lambda r: r[key])
    where = sorted({(r["length"], r["seed"]) for r in records if r[key] == best[key]})
    shown = ", ".join(f"{length}/s{seed}" for length, seed in where[:4])
    more = f" +{len(where) - 4}" if len(where) > 4 else ""
    return f"{best[key]:5d} ({shown}{more})"


def slope(records):
    points = [(-(-r["length"] // 16), r["startup"]) for r in records]
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    return sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0


# Every figure moves out to a multiple of 5, by at least one cycle
def outward(low, high):
    return (low - 1) // 5 * 5, (high // 5 + 1) * 5


def document_table(startups, periods):
    rule = f"{'=' * 42} {'=' * 17} {'=' * 17} {'=' * 11}"
    lines = [rule, f"{'Message':42s} {'Start-up':17s} {'One-block period':17s} {'Mean period':11s}".rstrip(), rule]
    for kind in KINDS:
        start = "{} to {}".format(*outward(*startups[kind.name]))
        period = "{} to {}".format(*outward(*periods[kind.name][:2]))
        lines.append(f"{kind.label:42s} {start:17s} {period:17s} {periods[kind.name][2]:.0f}")
    return lines + [rule]


def summarize(results, seeds):
    startups = {}
    periods = {}
    text = []
    text.append(f"Start-up in cycles, AD 0, every msg_len of the sweep, seeds {' '.join(map(str, seeds))}"
                " (msg_len/seed of each extreme)")
    text.append(f"{'kind':44s} {'min':>30s}   {'max':>30s}   per block")
    for kind in KINDS:
        records = [r for run, rs in results if run.what == "sweep" and run.kind == kind for r in rs]
        startups[kind.name] = (min(r["startup"] for r in records), max(r["startup"] for r in records))
        text.append(f"{kind.label:44s} {extreme(records, 'startup', min):>30s}   "
                    f"{extreme(records, 'startup', max):>30s}   {slope(records):+.2f}")

    text.append("")
    text.append("Status beat first offered, cycles after the probe word for the slot was taken")
    text.append(f"{'kind':44s} {'word to offer, max':>30s}")
    lead = []
    for kind in KINDS:
        records = [r for run, rs in results if run.what == "sweep" and run.kind == kind for r in rs]
        for r in records:
            r["word_lead"] = r["offered"] - r["word"]
            r["kind"] = kind.name
            if r["word"] <= r["header"] or r["offered"] != r["status"]:
                raise SystemExit(f"{kind.name} msg_len {r['length']}: header {r['header']} word {r['word']}"
                                 f" offered {r['offered']} status {r['status']}")
        lead += records
        text.append(f"{kind.label:44s} {extreme(records, 'word_lead', max):>30s}")
    worst = max(lead, key=lambda r: r["word_lead"])
    text.append(f"N = {worst['word_lead']} cycles from the probe word to the first offer of the status beat"
                f" ({worst['kind']}, msg_len {worst['length']}, seed {worst['seed']})")

    text.append("")
    text.append(f"One-block period of {QUEUE_FRAMES} queued 16-byte messages, intervals between status beats"
                f" after the first {QUEUE_SETTLE}")
    text.append(f"{'kind':44s} {'min':>7s} {'mean':>7s} {'max':>7s}   mean per seed")
    for kind in KINDS:
        intervals = []
        means = []
        for run, records in results:
            if run.what == "queue" and run.kind == kind:
                statuses = sorted(r["status"] for r in records)[QUEUE_SETTLE:]
                steps = [b - a for a, b in zip(statuses, statuses[1:])]
                intervals += steps
                means.append(sum(steps) / len(steps))
        if intervals:
            periods[kind.name] = (min(intervals), max(intervals), sum(intervals) / len(intervals))
            text.append(f"{kind.label:44s} {min(intervals):7d} {sum(intervals) / len(intervals):7.1f}"
                        f" {max(intervals):7d}   {' '.join(f'{m:.1f}' for m in means)}")

    text.append("")
    text.append("Associated data, start-up minus that of the same msg_len and seed without AD, per AD block")
    text.append(f"{'kind':44s} " + " ".join(f"{f'AD {ad}':>15s}" for ad in AD_LENGTHS[1:])
                + "   start-up less 20 per AD block")
    for kind in KINDS:
        records = [r for run, rs in results if run.what == "ad" and run.kind == kind for r in rs]
        base = {(r["length"], r["seed"]): r["startup"] for r in records if r["ad"] == 0}
        columns = []
        for ad in AD_LENGTHS[1:]:
            added = [(r["startup"] - base[r["length"], r["seed"]]) / (ad // 16) for r in records if r["ad"] == ad]
            columns.append(f"{min(added):6.1f} to {max(added):5.1f}")
        less = [r["startup"] - 20 * -(-r["ad"] // 16) for r in records]
        text.append(f"{kind.label:44s} " + " ".join(f"{column:>15s}" for column in columns)
                    + f"   {min(less)} to {max(less)}")
    text.append("")
    text.append("Rounded outward, for the interface table")
    text += document_table(startups, periods)
    return "\n".join(text)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def plan(seeds, step):
    runs = []
    for seed in seeds:
        for kind in KINDS:
            lengths = [(0, length) for length in range(0, MAX_LENGTH + 1, step)]
            random.Random(f"{kind.name}-{seed}-order").shuffle(lengths)
            runs.append(Run(kind, seed, "sweep", tuple(lengths)))
            runs.append(Run(kind, seed, "queue", tuple((0, 16) for _ in range(QUEUE_FRAMES))))
            runs.append(Run(kind, seed, "ad", tuple((ad, length) for ad in AD_LENGTHS for length in AD_MESSAGE_LENGTHS)))

    # Longest first, so that the last runs finish together
    return sorted(runs, key=lambda run: -sum(length // 16 + 10 for _, length in run.lengths) * run.kind.rate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 13)))
    parser.add_argument("--step", type=int, default=1, help="msg_len step of the sweep")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    folder = options.out.resolve()
    (folder / "vectors").mkdir(parents=True, exist_ok=True)
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    bench = options.bench.resolve()
    runs = plan(options.seeds, options.step)

    with ProcessPoolExecutor(options.jobs) as pool:
        vectors = list(pool.map(write_vectors, [folder] * len(runs), runs))
    with ThreadPoolExecutor(options.jobs) as pool:
        logs = list(pool.map(lambda item: run_bench(bench, folder, item[0], *item[1]), zip(runs, vectors)))

    results = [(run, read_log(run, log)) for run, log in zip(runs, logs)]
    text = summarize(results, options.seeds)
    (folder / "summary.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
