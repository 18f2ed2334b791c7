#!/usr/bin/env python3
# =============================================================================
# queue_check.py : event FIFO loss, analytic tail against simulation
# =============================================================================

import argparse
import math
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from decimal import Decimal, getcontext
from fractions import Fraction

getcontext().prec = 60

# -----------------------------------------------------------------------------
# Readout framing
# -----------------------------------------------------------------------------
FRONT_BYTES = 8 + 14 + 20 + 8 + 8      # preamble and SFD, Ethernet, IPv4, UDP, readout header
BACK_BYTES = 4 + 12                    # FCS, inter-frame gap
DATAGRAM_WORDS = 324                   # 162 word pairs of 9 bytes after the 8-byte header
FIFO_WORDS = 14336
HEADER_WORDS = 2
ROWS_PER_EVENT = 32
BYTE_NS = Fraction(8)
TICK_NS = Fraction(1000, 6)
CYCLE_NS = Fraction(1000, 90)
COPY_DEADLINE = 91
COPY_WORDS_PER_CYCLE = 7

PLANTS = set()


def datagrams(words):
    datagram_words = DATAGRAM_WORDS + 2 if "datagram" in PLANTS else DATAGRAM_WORDS
    count = -(-words // datagram_words)
    return [datagram_words] * (count - 1) + [words - datagram_words * (count - 1)]


def overhead():
    if "overhead" in PLANTS:
        return FRONT_BYTES + BACK_BYTES - 12
    return FRONT_BYTES + BACK_BYTES


def wire_bytes(words):
    return sum(Fraction(9, 2) * count + overhead() for count in datagrams(words))


def service_ns(words):
    return wire_bytes(words) * BYTE_NS


def first_time_sent(words, needed):
    """Earliest link time after which `needed` words of an event have left."""
    time = Fraction(0)
    for count in datagrams(words):
        if needed <= count:
            return time + (FRONT_BYTES + math.ceil(Fraction(9, 2) * needed)) * BYTE_NS
        needed -= count
        time += (Fraction(9, 2) * count + overhead()) * BYTE_NS
    raise ValueError("more words than the event holds")


def admission_limit(words, capacity):
    """Largest link backlog, in ns, at which an event of `words` still fits."""
    service = service_ns(words)
    whole, left = divmod(capacity - words, words)
    return whole * service + service - first_time_sent(words, words - left)


# -----------------------------------------------------------------------------
# M/D/1 tail, two independent forms
# -----------------------------------------------------------------------------
def erlang_tail(limit, service, rate):
    """P(W > limit) of M/D/1 by the Erlang waiting-time series."""
    t = Decimal(limit.numerator) / Decimal(limit.denominator)
    d = Decimal(service.numerator) / Decimal(service.denominator)
    lam = Decimal(rate.numerator) / Decimal(rate.denominator)
    total = Decimal(0)
    k = 0
    while k * d <= t:
        a = lam * (k * d - t)
        total += a ** k / math.factorial(k) * (-a).exp()
        k += 1
    return float(1 - (1 - lam * d) * total)


def irwin_hall_tail(n, y):
    if y <= 0:
        return Fraction(1)
    if y >= n:
        return Fraction(0)
    below = sum((-1) ** k * math.comb(n, k) * (y - k) ** n for k in range(math.floor(y) + 1))
    return 1 - Fraction(below, math.factorial(n))


def benes_tail(limit, service, rate, terms=90):
    """P(W > limit) of M/D/1 as a geometric sum of uniform residuals, exact."""
    rho = rate * service
    y = limit / service
    total = Fraction(0)
    for n in range(1, terms):
        term = (1 - rho) * rho ** n * irwin_hall_tail(n, y)
        total += term
        if n > y and rho ** n < Fraction(1, 10 ** 30):
            break
    return float(total)


def rejection_loss(tail, rho):
    """Loss when arrivals that would wait beyond the limit are refused."""
    return (1 - rho) * tail / (1 - rho * tail)


def fifo_figures(rows, rate_hz=10000, capacity=FIFO_WORDS, header=HEADER_WORDS):
    words = ROWS_PER_EVENT * rows + header
    service = service_ns(words)
    rate = Fraction(rate_hz, 10 ** 9)
    limit = admission_limit(words, capacity)
    tail = erlang_tail(limit, service, rate)
    rho = float(rate * service)
    return {
        "words": words,
        "datagrams": len(datagrams(words)),
        "wire_bytes": float(wire_bytes(words)),
        "service_us": float(service) / 1000,
        "load": rho,
        "limit_events": float(limit / service),
        "tail": tail,
        "tail_benes": benes_tail(limit, service, rate),
        "loss": rejection_loss(tail, rho),
    }


def copy_figures(latency, rate_hz=10000, rows=37):
    words = ROWS_PER_EVENT * rows + HEADER_WORDS
    service = math.ceil(Fraction(words, COPY_WORDS_PER_CYCLE)) * CYCLE_NS
    rate = Fraction(rate_hz, 10 ** 9)
    limit = (COPY_DEADLINE - latency) * TICK_NS
    tail = erlang_tail(limit, service, rate)
    return {"tail": tail, "loss": rejection_loss(tail, float(rate * service))}


# -----------------------------------------------------------------------------
# Simulation runs
# -----------------------------------------------------------------------------
def simulate(binary, **options):
    command = [binary]
    for key, value in options.items():
        command += ["--" + key.replace("_", "-"), str(value)]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout.split()
    if len(output) % 2:
        raise RuntimeError("unparsed simulator line: " + " ".join(output))
    fields = dict(zip(output[0::2], output[1::2]))
    for key in ("accepts", "fifo_lost", "loss", "error", "deadline_loss", "deadline_error"):
        if key not in fields:
            raise RuntimeError("simulator line lacks " + key)
    return fields


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail):
        status = "PASS" if condition else "FAIL"
        print(f"{status} {name}: {detail}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def agree(simulated, error, expected, sigmas=4.0):
    return abs(simulated - expected) <= sigmas * max(error, 1e-300)


def check_framing(checks):
    plain = ROWS_PER_EVENT * 37
    checks.expect(Fraction(9, 2) * plain == 5328, "raw event bytes", f"{float(Fraction(9, 2) * plain):.0f} bytes, 5,328 specified")
    event = plain + HEADER_WORDS
    checks.expect(wire_bytes(event) == 5633, "raw event on the wire",
                  f"{float(wire_bytes(event)):.0f} bytes in {len(datagrams(event))} datagrams, 5,633 specified")
    checks.expect(round(float(service_ns(event)) / 1000, 1) == 45.1, "raw event link time",
                  f"{float(service_ns(event)) / 1000:.3f} us, 45.1 specified")
    checks.expect(round(FIFO_WORDS / plain, 1) == 12.1, "FIFO depth in events",
                  f"{FIFO_WORDS / plain:.2f} events, 12.1 specified")


def rtl_frame_bytes(count):
    """Ethernet frame without FCS by the byte rule of the readout transmitter."""
    udp = 8 + 8 + 9 * (count // 2) + (5 if count % 2 else 0)
    return max(14 + 20 + udp, 60)


def rtl_wire_bytes(words):
    return sum(8 + rtl_frame_bytes(count) + 4 + 12 for count in datagrams(words))


def check_event_framing(checks, binary):
    # A later-change event is 32 rows of 39 words and two header words.
    checks.expect(datagrams(ROWS_PER_EVENT * 39 + HEADER_WORDS) == [324, 324, 324, 278],
                  "later-change datagrams", f"{datagrams(ROWS_PER_EVENT * 39 + HEADER_WORDS)} words, "
                  "324, 324, 324 and 278 expected")
    for rows in (37, 33, 41, 39):
        words = ROWS_PER_EVENT * rows + HEADER_WORDS
        largest = rtl_frame_bytes(max(datagrams(words))) + 4
        checks.expect(wire_bytes(words) == rtl_wire_bytes(words) and largest <= 1518,
                      f"wire bytes against the transmitter rule, {rows}-word rows",
                      f"{float(wire_bytes(words)):.0f} bytes, transmitter rule {rtl_wire_bytes(words)}, "
                      f"largest frame {largest} bytes")
        fields = simulate(binary, rows=rows, accepts=1000, seed=1)
        expected = (words, len(datagrams(words)), round(float(wire_bytes(words))))
        seen = (int(fields["words"]), int(fields["datagrams"]), round(float(fields["wire_bytes"])))
        checks.expect(seen == expected, f"simulator event framing, {rows}-word rows",
                      f"words, datagrams, wire bytes {seen}, analytic {expected}")


def check_methods(checks, table):
    for rows, figures in table.items():
        relative = abs(figures["tail"] - figures["tail_benes"]) / figures["tail"]
        checks.expect(relative < 1e-9, f"analytic forms agree, {rows}-word rows",
                      f"Erlang {figures['tail']:.6e}, Benes {figures['tail_benes']:.6e}")


def check_specification(checks, table):
    for rows, specified in ((37, 4.6e-8), (33, 6.6e-10), (39, 2.6e-7)):
        loss = table[rows]["loss"]
        checks.expect(specified / 1.5 <= loss <= specified * 1.5,
                      f"specified loss, {rows}-word rows",
                      f"finite-FIFO loss {loss:.3e} against {specified:.1e} specified (factor 1.5 allowed)")


def check_points():
    """Measurable points: smaller FIFO or higher rate, stereo rows."""
    capacity_offset = 1186 if "capacity" in PLANTS else 0
    return [
        ("FIFO 6,144 words, 10 kHz", dict(capacity=6144, rate=10000), 2_000_000),
        ("FIFO 8,192 words, 10 kHz", dict(capacity=8192, rate=10000), 20_000_000),
        ("FIFO 14,336 words, 17 kHz", dict(capacity=14336, rate=17000), 20_000_000),
        ("FIFO 6,144 words, 10 kHz, tick accepts", dict(capacity=6144, rate=10000, arrivals="tick"), 2_000_000),
        ("FIFO 8,192 words, 10 kHz, 39-word rows", dict(capacity=8192, rate=10000, rows=39), 20_000_000),
    ], capacity_offset


def run_points(checks, binary, scale, seed, results):
    points, offset = check_points()
    jobs = []
    with ThreadPoolExecutor(max_workers=2) as pool:
        for index, (name, options, accepts) in enumerate(points):
            run = dict(rows=37, accepts=int(accepts * scale), seed=seed + index)
            run.update(options)
            run["capacity"] = run["capacity"] + offset
            jobs.append((name, options, pool.submit(simulate, binary, **run)))
        copy_run = dict(rows=37, accepts=int(10_000_000 * scale), seed=seed + 99, rate=50000,
                        latency=63, link_gbps=10, capacity=FIFO_WORDS)
        copy_job = pool.submit(simulate, binary, **copy_run)
        for name, options, job in jobs:
            fields = job.result()
            expected = fifo_figures(options.get("rows", 37), options["rate"], options["capacity"])["loss"]
            loss, error = float(fields["loss"]), float(fields["error"])
            checks.expect(agree(loss, error, expected), "simulation against analytic, " + name,
                          f"simulated {loss:.3e} +- {error:.1e} ({fields['fifo_lost']} of {fields['accepts']}), "
                          f"analytic {expected:.3e}")
            results.append((name, loss, error, expected, fields))
        fields = copy_job.result()
        expected = copy_figures(63, 50000)["loss"]
        loss, error = float(fields["deadline_loss"]), float(fields["deadline_error"])
        checks.expect(agree(loss, error, expected), "copy deadline, 50 kHz, D = 63",
                      f"simulated {loss:.3e} +- {error:.1e}, analytic {expected:.3e}")
        results.append(("copy deadline, 50 kHz, D = 63", loss, error, expected, fields))


def run_full(checks, binary, seed, results):
    runs = [
        ("stereo, 37-word rows", 37, 2_000_000_000, "poisson"),
        ("later change, 41-word rows", 41, 1_000_000_000, "poisson"),
        ("later change, 39-word rows", 39, 1_000_000_000, "poisson"),
        ("axial, 33-word rows", 33, 1_000_000_000, "poisson"),
        ("stereo, 37-word rows, tick accepts", 37, 1_000_000_000, "tick"),
        ("stereo, D = 63", 37, 1_000_000_000, "poisson"),
    ]
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = []
        for index, (name, rows, accepts, arrivals) in enumerate(runs):
            latency = 63 if "D = 63" in name else 0
            jobs.append((name, rows, latency, pool.submit(
                simulate, binary, rows=rows, accepts=accepts, seed=seed + 1000 + index,
                arrivals=arrivals, latency=latency, batches=100)))
        for name, rows, latency, job in jobs:
            fields = job.result()
            expected = fifo_figures(rows)["loss"]
            lost, accepts = int(fields["fifo_lost"]), int(fields["accepts"])
            loss, error = float(fields["loss"]), float(fields["error"])
            if lost >= 20:
                ok = agree(loss, error, expected)
                detail = f"simulated {loss:.3e} +- {error:.1e} ({lost} of {accepts}), analytic {expected:.3e}"
            else:
                # few events, so compare the count with a Poisson law of the analytic mean
                mean = expected * accepts
                tail = 1 - sum(math.exp(-mean) * mean ** k / math.factorial(k) for k in range(lost))
                ok = tail > 1e-3 and math.exp(-mean) * sum(mean ** k / math.factorial(k) for k in range(lost + 1)) > 1e-3
                detail = f"{lost} lost of {accepts}, analytic mean {mean:.2f}"
            checks.expect(ok, "direct simulation, " + name, detail)
            results.append((name, loss, error, expected, fields))
            if latency:
                late = float(fields["deadline_loss"])
                copy = copy_figures(latency)["loss"]
                checks.expect(agree(late, float(fields["deadline_error"]), copy),
                              "copy deadline, 10 kHz, D = 63",
                              f"simulated {late:.3e} +- {float(fields['deadline_error']):.1e} "
                              f"({fields['deadline_lost']} late), analytic {copy:.3e}")
                results.append(("copy deadline, 10 kHz, D = 63", late, float(fields["deadline_error"]), copy, fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="queue_sim binary")
    parser.add_argument("--full", action="store_true", help="full-length direct runs, outside CI")
    parser.add_argument("--scale", type=float, default=1.0, help="accepts per check point, relative")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="append", default=[], choices=["overhead", "capacity", "datagram"])
    args = parser.parse_args()
    PLANTS.update(args.plant)

    checks = Checks()
    results = []
    table = {rows: fifo_figures(rows) for rows in (37, 33, 41, 39)}

    check_framing(checks)
    check_methods(checks, table)
    check_specification(checks, table)
    try:
        check_event_framing(checks, args.sim)
        run_points(checks, args.sim, args.scale, args.seed, results)
        if args.full:
            run_full(checks, args.sim, args.seed, results)
    except (OSError, subprocess.CalledProcessError, RuntimeError) as error:
        checks.expect(False, "simulator run", str(error))

    print()
    print("| Rows | Words | Datagrams | Wire bytes | Link time (us) | Load | Limit (events) | M/D/1 tail | Loss, finite FIFO |")
    print("|---|---|---|---|---|---|---|---|---|")
    for rows, f in table.items():
        print(f"| {rows} | {f['words']} | {f['datagrams']} | {f['wire_bytes']:.0f} | {f['service_us']:.3f} | "
              f"{f['load']:.4f} | {f['limit_events']:.3f} | {f['tail']:.3e} | {f['loss']:.3e} |")
    for latency in (0, 40, 63):
        c = copy_figures(latency)
        print(f"copy deadline D = {latency}: M/D/1 tail {c['tail']:.3e}, loss {c['loss']:.3e}")
    print()
    print("| Run | Simulated loss | Error | Analytic loss |")
    print("|---|---|---|---|")
    for name, loss, error, expected, fields in results:
        print(f"| {name} ({fields['accepts']} accepts) | {loss:.3e} | {error:.1e} | {expected:.3e} |")
    print()
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
