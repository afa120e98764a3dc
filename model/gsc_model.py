#!/usr/bin/env python3
"""Bit-accurate reference model of Wragby-GSC."""

import math
import random
import sys

GATES = 512
TRAINING_GATES = 16
ELEMENTS = 7
CHANNELS = 8

# Shifts of the step updates
WEIGHT_SHIFT = 14
RESIDUAL_SHIFT = 11
DIRECTION_SHIFT = 11


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, bits):
    """Return (clamped value, saturated) for a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high, True
    if value < -high - 1:
        return -high - 1, True
    return value, False


def sat16(value):
    return clamp(value, 16)[0]


def pack_complex(value):
    real, imag = value
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_complex(value):
    return signed(value >> 16, 16), signed(value, 16)


def unpack_word(word):
    """Two complex values of a 64-bit snapshot word, first from [63:32]."""
    return unpack_complex(word >> 32), unpack_complex(word)


def pack_word(first, second):
    return (pack_complex(first) << 32) | pack_complex(second)


def snapshot_values(words):
    """Blocked snapshot words to [d, u0, ..., u6]."""
    values = []
    for word in words:
        values.extend(unpack_word(word))
    return values


# Ingress beats

def channels_of(beat0, beat1):
    channels = []
    for beat in (beat0, beat1):
        for slot in range(4):
            channels.append(unpack_complex(beat >> (32 * slot)))
    return channels


def beats_of(channels):
    beats = [0, 0]
    for channel, value in enumerate(channels):
        beats[channel // 4] |= pack_complex(value) << (32 * (channel % 4))
    return beats[0], beats[1]


# Steering and blocking

def coefficient(value):
    if isinstance(value, int):
        return unpack_complex(value)
    return tuple(value)


def steer_block(beats, coefs):
    """Steer one snapshot and form its four blocked words."""
    channels = channels_of(beats[0], beats[1])
    steered = []
    for (x_real, x_imag), coef in zip(channels, coefs):
        a_real, a_imag = coefficient(coef)
        z_real = sat16((x_real * a_real - x_imag * a_imag + (1 << 13)) >> 14)
        z_imag = sat16((x_real * a_imag + x_imag * a_real + (1 << 13)) >> 14)
        steered.append((z_real, z_imag))

    beam = (sat16((sum(z[0] for z in steered) + 4) >> 3),
            sat16((sum(z[1] for z in steered) + 4) >> 3))
    blocked = [beam]
    for i in range(ELEMENTS):
        blocked.append((sat16((steered[i][0] - steered[i + 1][0] + 1) >> 1),
                        sat16((steered[i][1] - steered[i + 1][1] + 1) >> 1)))

    return [pack_word(blocked[2 * n], blocked[2 * n + 1]) for n in range(4)]


# Step sizes

def step(num, den):
    """Scalar unit: step = mant * 2**(exp - 11), or zero."""
    if num < 0 or den < 0 or num >= 1 << 32 or den >= 1 << 32:
        raise ValueError("step operands must be 32-bit non-negative")
    if num == 0 or den == 0:
        return 0, 0
    lead_num = num.bit_length() - 1
    lead_den = den.bit_length() - 1
    num_norm = (num << (31 - lead_num)) >> 20
    den_norm = (den << (31 - lead_den)) >> 20
    quotient = (num_norm * 4096) // den_norm
    assert 2048 <= quotient <= 8190
    if quotient >= 4096:
        return quotient >> 1, lead_num - lead_den
    return quotient, lead_num - lead_den - 1


def apply_step(alpha, value, shift_base):
    """Return (clamped m * X scaled by 2**(e - c), saturated)."""
    mant, exp = alpha
    product = mant * value
    shift = shift_base - exp
    if shift > 0:
        scaled = (product + (1 << (shift - 1))) >> shift
    else:
        scaled = product << -shift
    return clamp(scaled, 18)


# Training set

def training_set(g, last):
    """Training gates of gate g in a pulse ending at gate last, or None."""
    lower = max(0, g - 1)
    upper = max(0, last - g - 1)
    if lower + upper < TRAINING_GATES:
        return None
    below = min(lower, max(8, TRAINING_GATES - upper))
    above = TRAINING_GATES - below
    gates = list(range(g - 1 - below, g - 1)) + list(range(g + 2, g + 2 + above))

    assert len(set(gates)) == TRAINING_GATES
    assert all(0 <= k <= last for k in gates)
    assert not any(g - 1 <= k <= g + 1 for k in gates), (g, last, gates)
    return gates


def start_needs(g):
    """Gate whose arrival lets gate g start before its pulse has ended."""
    gates = training_set(g, GATES - 1)
    above = sum(1 for k in gates if k > g)
    return g + 1 + above


# Gate processing

def diag(value, shift, load):
    if load == 0:
        return 0
    return value >> shift


def quantize(vector):
    return [(real >> 4, imag >> 4) for real, imag in vector]


def energy(vector12):
    return sum(real * real + imag * imag for real, imag in vector12)


def sample(own_words, weights):
    """Cancelled output y of a gate from its own snapshot and weights."""
    values = snapshot_values(own_words)
    d_real, d_imag = values[0]
    t_real = d_real << 13
    t_imag = d_imag << 13
    for (w_real, w_imag), (u_real, u_imag) in zip(weights, values[1:]):
        t_real -= w_real * u_real + w_imag * u_imag
        t_imag -= w_real * u_imag - w_imag * u_real
    return (t_real + 16) >> 5, (t_imag + 16) >> 5


def quiescent(own_words):
    return sample(own_words, [(0, 0)] * ELEMENTS)


def process_gate(train_words, own_words, w_start, iterations=3, diag_load=0):
    """Warm start, CG iterations and sample of one gate."""
    if len(train_words) != TRAINING_GATES:
        raise ValueError("a gate trains on exactly 16 snapshots")
    saturated = False
    requests = []
    load = diag_load

    beams = []
    channels = []
    for words in train_words:
        values = snapshot_values(words)
        beams.append((values[0][0] >> 4, values[0][1] >> 4))
        channels.append(quantize(values[1:]))

    if w_start is None:
        weights = [(0, 0)] * ELEMENTS
    else:
        weights = [tuple(w) for w in w_start]

    # Warm-start pass
    weights12 = quantize(weights)
    acc = [[0, 0] for _ in range(ELEMENTS)]
    for (d_real, d_imag), units in zip(beams, channels):
        s_real = d_real << 9
        s_imag = -d_imag << 9
        for (u_real, u_imag), (w_real, w_imag) in zip(units, weights12):
            s_real -= u_real * w_real + u_imag * w_imag
            s_imag -= u_real * w_imag - u_imag * w_real
        s_real, hit_real = clamp(s_real >> 9, 12)
        s_imag, hit_imag = clamp(s_imag >> 9, 12)
        saturated |= hit_real or hit_imag
        for i, (u_real, u_imag) in enumerate(units):
            acc[i][0] += u_real * s_real - u_imag * s_imag
            acc[i][1] += u_real * s_imag + u_imag * s_real

    residual = []
    for (a_real, a_imag), (w_real, w_imag) in zip(acc, weights):
        r_real, hit_real = clamp((a_real >> 10) - diag(w_real, load, load), 16)
        r_imag, hit_imag = clamp((a_imag >> 10) - diag(w_imag, load, load), 16)
        saturated |= hit_real or hit_imag
        residual.append((r_real, r_imag))
    direction = list(residual)
    num = energy(quantize(residual))

    for iteration in range(iterations):
        # CG pass
        direction12 = quantize(direction)
        acc = [[0, 0] for _ in range(ELEMENTS)]
        for units in channels:
            s_real = 0
            s_imag = 0
            for (u_real, u_imag), (p_real, p_imag) in zip(units, direction12):
                s_real += u_real * p_real + u_imag * p_imag
                s_imag += u_real * p_imag - u_imag * p_real
            s_real, hit_real = clamp(s_real >> 12, 12)
            s_imag, hit_imag = clamp(s_imag >> 12, 12)
            saturated |= hit_real or hit_imag
            for i, (u_real, u_imag) in enumerate(units):
                acc[i][0] += u_real * s_real - u_imag * s_imag
                acc[i][1] += u_real * s_imag + u_imag * s_real

        product = []
        for (a_real, a_imag), (p_real, p_imag) in zip(acc, direction):
            q_real, hit_real = clamp((a_real >> 10) + diag(p_real, load + 3, load), 16)
            q_imag, hit_imag = clamp((a_imag >> 10) + diag(p_imag, load + 3, load), 16)
            saturated |= hit_real or hit_imag
            product.append((q_real, q_imag))
        product12 = quantize(product)
        den = max(0, sum(p[0] * q[0] + p[1] * q[1]
                         for p, q in zip(direction12, product12)))

        alpha = step(num, den)
        requests.append((0, num, den) + alpha)

        # Weight and residual updates
        new_weights = []
        new_residual = []
        for w, p, r, q in zip(weights, direction, residual, product):
            w_new = []
            r_new = []
            for part in range(2):
                delta, hit_step = apply_step(alpha, p[part], WEIGHT_SHIFT)
                value, hit_sum = clamp(w[part] + delta, 16)
                saturated |= hit_step or hit_sum
                w_new.append(value)
                delta, hit_step = apply_step(alpha, q[part], RESIDUAL_SHIFT)
                value, hit_sum = clamp(r[part] - delta, 16)
                saturated |= hit_step or hit_sum
                r_new.append(value)
            new_weights.append(tuple(w_new))
            new_residual.append(tuple(r_new))
        weights = new_weights
        residual = new_residual

        if iteration == iterations - 1:
            break

        # Direction update
        num_next = energy(quantize(residual))
        beta = step(num_next, num)
        requests.append((1, num_next, num) + beta)
        new_direction = []
        for r, p in zip(residual, direction):
            d_new = []
            for part in range(2):
                delta, hit_step = apply_step(beta, p[part], DIRECTION_SHIFT)
                value, hit_sum = clamp(r[part] + delta, 16)
                saturated |= hit_step or hit_sum
                d_new.append(value)
            new_direction.append(tuple(d_new))
        direction = new_direction
        num = num_next

    return {"y": sample(own_words, weights), "w": weights,
            "requests": requests, "saturated": saturated}


# Register map

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_COMMIT = 0x008
ADDR_STATUS = 0x00C
ADDR_PULSE_COUNT = 0x010
ADDR_LAST_GATE = 0x014
ADDR_COEF_SHADOW = 0x040
ADDR_COEF_ACTIVE = 0x080

ID_VALUE = 0x57475343
CONTROL_RESET = 0x00000003
CONTROL_BITS = 0x000000F3
COEF_RESET = 0x40000000
WORD_MASK = 0xFFFFFFFF

# in_ready holds the source once 32 accepted snapshots wait for their samples,
# so a gate this many snapshots back has finished. The margin covers the
# weight write that may follow the sample.
FINISHED_AFTER = 40

# A pulse takes CONTROL when its gate TAKE_AT is accepted, the earliest
# snapshot that lets any gate of the pulse start (start_needs(0)).
TAKE_AT = 17


class ModelError(Exception):
    """The stimulus makes the outcome depend on timing the model cannot know."""


class Pulse:
    def __init__(self, number, epoch, first_serial):
        self.number = number
        self.epoch = epoch
        self.first_serial = first_serial
        self.words = []
        self.last = None
        self.done = 0
        # CONTROL as the pulse took it with its gate 17 (its 18th snapshot);
        # a pulse of 17 gates or fewer takes none, since none of its gates
        # has a training set
        self.control = None


class GscBlock:
    """Transaction-level model of wragby_gsc as seen at its ports."""

    def __init__(self, iterations=3):
        self.iterations = iterations
        self.expected = []
        self.drained = 0
        self.gate_log = []
        self.pulse_number = 0
        self.pulse_epochs = {}
        self.reset_core()

    # Resets

    def reset_core(self):
        if self.expected:
            for record in self.expected[self.drained:]:
                if record["serial"] > self.accepted - FINISHED_AFTER:
                    record["optional"] = True
        self.drained = len(self.expected)

        self.control = CONTROL_RESET
        self.shadow = [COEF_RESET] * CHANNELS
        self.pending = None
        self.active = [COEF_RESET] * CHANNELS
        self.beat_dropped = False
        self.gate_overflow = False
        self.saturated = 0
        self.pulse_count = 0
        self.last_gate = GATES - 1

        self.armed = False
        self.beat0 = None
        self.strobe_seen = False
        self.pulse = None
        self.pulse_open = False
        self.end_to_report = None

        self.epoch = 0
        self.store = [None] * GATES
        self.accepted = 0
        self.in_flight = []

    # Ingress

    def strobe(self):
        if self.armed and self.beat0 is not None:
            self.beat_dropped = True
        self.beat0 = None
        self.armed = True
        if self.pulse_open:
            self.pulse_open = False
            self.last_gate = len(self.pulse.words) - 1
            self.end_to_report = self.last_gate
        self.strobe_seen = True

    def beat(self, data, strobe=False):
        if strobe:
            self.strobe()
        if not self.armed:
            return
        if self.beat0 is None:
            self.beat0 = data
            return
        beats = (self.beat0, data)
        self.beat0 = None
        self._snapshot(beats)

    def snapshot(self, beat0, beat1, strobe=False):
        self.beat(beat0, strobe)
        self.beat(beat1)

    def _snapshot(self, beats):
        if self.strobe_seen or self.pulse_open:
            self.accepted += 1
            self._retire(self.accepted - FINISHED_AFTER)
        if self.strobe_seen:
            self.strobe_seen = False
            self._pulse_start()
        elif not self.pulse_open:
            self.gate_overflow = True
            return

        pulse = self.pulse
        pulse.words.append(steer_block(beats, self.active))
        if len(pulse.words) == TAKE_AT + 1:
            pulse.control = self.control
        if len(pulse.words) == GATES:
            self.pulse_open = False
            self.last_gate = GATES - 1
            self.end_to_report = GATES - 1
            pulse.last = GATES - 1
        self._advance(pulse)

    def _pulse_start(self):
        new_direction = self.pending is not None
        if new_direction:
            self.active = self.pending
            self.pending = None
        self.pulse_count = (self.pulse_count + 1) & 0xFFFF

        # End of the previous pulse reaches the lanes
        if self.end_to_report is not None:
            last = self.end_to_report
            self.end_to_report = None
            previous = self.pulse
            if previous.last is None:
                previous.last = last
                self._advance(previous)
            # The new pulse warm-starts only from gates that the previous
            # pulse had.
            for g in range(last + 1, GATES):
                self.store[g] = None

        if new_direction:
            self.epoch ^= 1
        self.pulse_number += 1
        self.pulse = Pulse(self.pulse_number, self.epoch, self.accepted)
        self.pulse_epochs[self.pulse_number] = self.epoch
        self.pulse_open = True

    # Lanes

    def _advance(self, pulse):
        arrived = len(pulse.words)
        while pulse.done < arrived:
            g = pulse.done
            if pulse.last is None and start_needs(g) >= arrived:
                break
            self._run_gate(pulse, g)
            pulse.done += 1

    def _run_gate(self, pulse, g):
        control = self.control if pulse.control is None else pulse.control
        adapt = control & 1
        warm = (control >> 1) & 1
        load = (control >> 4) & 15
        last = GATES - 1 if pulse.last is None else pulse.last
        window = training_set(g, last)
        own = pulse.words[g]

        entry = {"pulse": pulse.number, "gate": g, "window": window,
                 "quiescent": quiescent(own), "warm": False, "load": load,
                 "saturated": False, "requests": []}
        if not adapt or window is None:
            y = entry["quiescent"]
            self.store[g] = None
        else:
            stored = self.store[g]
            start = None
            if warm and stored is not None and stored[0] == pulse.epoch:
                start = stored[1]
                entry["warm"] = True
            train = [pulse.words[k] for k in window]
            result = process_gate(train, own, start, self.iterations, load)
            y = result["y"]
            self.store[g] = (pulse.epoch, result["w"])
            entry["saturated"] = result["saturated"]
            entry["requests"] = result["requests"]

        entry["y"] = y
        record = {"gate": g, "y": y, "optional": False,
                  "pulse": pulse.number, "serial": pulse.first_serial + g}
        entry["record"] = record
        self.gate_log.append(entry)
        self.expected.append(record)
        self.in_flight.append({"serial": pulse.first_serial + g, "gate": g,
                               "valid": self.store[g] is not None,
                               "saturates": entry["saturated"]})

    def drain(self):
        """Every startable gate has emitted; returns the sample count so far."""
        self._retire(self.accepted)
        self.drained = len(self.expected)
        return self.drained

    def _retire(self, serial):
        """Gates whose snapshot is at or before serial have finished."""
        keep = []
        for entry in self.in_flight:
            if entry["serial"] > serial:
                keep.append(entry)
            elif entry["saturates"]:
                self.saturated = 1
        self.in_flight = keep

    def _saturation_pending(self):
        return any(entry["saturates"] for entry in self.in_flight)

    # Register file

    def write(self, addr, data):
        addr &= 0xFFC
        data &= WORD_MASK
        if addr == ADDR_CONTROL:
            # A pulse takes CONTROL once, with its gate 17, so a write
            # reaches the pulses whose gate 17 is accepted after it.
            self.control = data & CONTROL_BITS
        elif addr == ADDR_COMMIT:
            self.pending = list(self.shadow)
        elif addr == ADDR_STATUS:
            if data & 1:
                self.beat_dropped = False
            if data & 2:
                self.gate_overflow = False
            if data & 4:
                # A gate still in flight may saturate before or after the clear.
                self.saturated = None if self._saturation_pending() else 0
                for entry in self.in_flight:
                    entry["saturates"] = False
        elif ADDR_COEF_SHADOW <= addr < ADDR_COEF_SHADOW + 4 * CHANNELS:
            self.shadow[(addr - ADDR_COEF_SHADOW) // 4] = data

    def read(self, addr):
        """Expected read data and the mask of bits that are certain."""
        addr &= 0xFFC
        mask = WORD_MASK
        if addr == ADDR_ID:
            value = ID_VALUE
        elif addr == ADDR_CONTROL:
            value = self.control
        elif addr == ADDR_COMMIT:
            value = int(self.pending is not None)
        elif addr == ADDR_STATUS:
            value = int(self.beat_dropped) | int(self.gate_overflow) << 1
            if self.saturated == 1:
                value |= 4
            elif self.saturated is None or self._saturation_pending():
                mask &= ~4
        elif addr == ADDR_PULSE_COUNT:
            value = self.pulse_count
        elif addr == ADDR_LAST_GATE:
            value = self.last_gate
        elif ADDR_COEF_SHADOW <= addr < ADDR_COEF_SHADOW + 4 * CHANNELS:
            value = self.shadow[(addr - ADDR_COEF_SHADOW) // 4]
        elif ADDR_COEF_ACTIVE <= addr < ADDR_COEF_ACTIVE + 4 * CHANNELS:
            value = self.active[(addr - ADDR_COEF_ACTIVE) // 4]
        else:
            value = 0
        return value, mask & WORD_MASK


# Self-test

def self_test():
    rng = random.Random(1)

    # Identity steering passes channels unchanged
    channels = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                for _ in range(CHANNELS)]
    beats = beats_of(channels)
    assert channels_of(*beats) == channels
    words = steer_block(beats, [(16384, 0)] * CHANNELS)
    values = snapshot_values(words)
    for i in range(ELEMENTS):
        for part in range(2):
            expect = sat16((channels[i][part] - channels[i + 1][part] + 1) >> 1)
            assert values[i + 1][part] == expect
    assert steer_block(beats_of([(100, -100)] * 8), [0x40000000] * 8)[0] == \
        pack_word((100, -100), (0, 0))

    # Step sizes
    assert step(0, 5) == (0, 0) and step(5, 0) == (0, 0)
    assert step(1, 1) == (2048, 0)
    assert step(3, 1) == (3072, 1)
    assert step(1, 3) == (2730, -2)
    assert step(2**31 - 1, 1) == (4095, 30)
    assert step(1, 2**31 - 1) == (2048, -31)
    for _ in range(2000):
        num = rng.randrange(1, 1 << 31)
        den = rng.randrange(1, 1 << 31)
        mant, exp = step(num, den)
        value = mant * 2.0 ** (exp - 11)
        assert abs(value / (num / den) - 1) < 2 ** -9, (num, den)

    # Training windows
    assert training_set(0, 511) == list(range(2, 18))
    assert training_set(511, 511) == list(range(494, 510))
    assert training_set(100, 511) == list(range(91, 99)) + list(range(102, 110))
    assert training_set(4, 511) == [0, 1, 2] + list(range(6, 19))
    assert training_set(0, 17) == list(range(2, 18))
    assert training_set(17, 17) == list(range(16))
    assert training_set(5, 17) is None and training_set(9, 18) is not None
    assert start_needs(0) == TAKE_AT and training_set(0, TAKE_AT - 1) is None
    for last in range(GATES):
        for g in range(last + 1):
            training_set(g, last)

    # Zero denominator gives a zero step and leaves w at zero
    beam_only = [pack_word((2000, 0), (60, 0)), 0, 0, 0]
    result = process_gate([beam_only] * 16, beam_only, None)
    assert all(r[2:] == (0, 0, 0) for r in result["requests"] if r[0] == 0)
    assert result["w"] == [(0, 0)] * ELEMENTS
    assert result["y"] == (2000 << 8, 0)

    # Adaptation removes a strong interferer from the beam
    train = []
    for k in range(17):
        phase = rng.random() * 2 * math.pi
        interferer = [(int(6000 * math.cos(phase + 1.1 * c)),
                       int(6000 * math.sin(phase + 1.1 * c))) for c in range(8)]
        train.append(steer_block(beats_of(interferer), [0x40000000] * 8))
    result = process_gate(train[:16], train[16], None)
    before = sum(v * v for v in quiescent(train[16]))
    after = sum(v * v for v in result["y"])
    assert after < before / 100, (before, after)

    # Block: discard before the strobe, a dropped beat, a short pulse
    block = GscBlock()
    source = [beats_of(random_channels(rng)) for _ in range(24)]
    block.snapshot(*source[0])
    block.strobe()
    for beats in source[:20]:
        block.snapshot(*beats)
    block.beat(source[20][0])
    block.snapshot(*source[21], strobe=True)
    assert block.read(ADDR_STATUS) == (1, WORD_MASK)
    assert block.read(ADDR_PULSE_COUNT)[0] == 2 and block.read(ADDR_LAST_GATE)[0] == 19
    assert block.drain() == 20
    assert [r["gate"] for r in block.expected] == list(range(20))
    block.reset_core()
    assert block.read(ADDR_LAST_GATE)[0] == 511 and block.read(ADDR_STATUS)[0] == 0
    print("gsc_model self-test passed")


def random_channels(rng):
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
            for _ in range(CHANNELS)]


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: gsc_model.py --self-test", file=sys.stderr)
        sys.exit(2)
