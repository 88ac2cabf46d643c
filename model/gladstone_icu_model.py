# Gladstone-ICU reference model

import heapq
from collections import deque

from model.fixed_point import entry_zero, pack, sign_extend, unpack

L_ERS = 6
T_CLEAR = 256
CHANNELS = 5
MAP_ENTRIES = 4096
RATE_CYCLES = 5

FLOOR_RESET = (1 << 32) - 1
ACC_MAX = (1 << 32) - 1

# Register addresses
CTRL = 0x00
AVG = 0x01
THRESH = 0x02
COUNTS = 0x03
POLE = 0x04
RELEASE = 0x05
HOLDOFF = 0x06
NOTCHES = 0x07
STATUS = 0x08
COUNT = 0x09
FLOOR = 0x0A
GSTATUS = 0x0F
NOTCH_BASE = 0x10

# STATUS and GSTATUS bits
EQ_RATE = 0
BIN_RANGE = 1
CFG_RANGE = 2
CFG_BAD = 3
SMP_RATE = 4
RETUNE_SKIP = 5
CLEARING = 7
EQ_CHANNEL = 0
SMP_CHANNEL = 1

# Response results
RESULT_OK = 0
RESULT_CLEARING = 1
RESULT_OPCODE = 2
RESULT_ADDRESS = 3
RESULT_RANGE = 4
RESULT_RATE = 5
RESULT_CHANNEL = 6

OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_MAP_READ = 3


def sample_latency(sections):
    return 2 * sections + 2


def retune_time(sections):
    return 100 * sections + 32


class NotchState:
    """One section's banks, products and release monitor for one channel."""

    __slots__ = ("enable", "zr", "zi", "k", "active", "keep",
                 "valid", "fr", "fi", "gr", "gi", "acc", "below")

    def __init__(self):
        self.clear()

    def clear(self):
        self.enable = [0, 0]
        self.zr = [0, 0]
        self.zi = [0, 0]
        self.k = [0, 0]
        self.active = 0
        self.keep = 0
        self.valid = 0
        self.fr = self.fi = self.gr = self.gi = 0
        self.acc = 0
        self.below = 0

    def write_shadow(self, keep, enable, zr, zi, k):
        shadow = 1 - self.active
        self.keep = keep
        if not keep:
            self.enable[shadow] = enable
            self.zr[shadow] = zr
            self.zi[shadow] = zi
            self.k[shadow] = k


class NotchCascade:
    """NOTCH_SECTIONS complex notch sections shared by five channels."""

    def __init__(self, sections):
        self.sections = sections
        self.states = [[NotchState() for _ in range(sections)] for _ in range(CHANNELS)]

    def reset_channel(self, channel):
        for state in self.states[channel]:
            state.clear()

    def write_shadow(self, channel, section, keep, enable, zr, zi, k):
        self.states[channel][section].write_shadow(keep, enable, zr, zi, k)

    def process(self, channel, x_re, x_im, symbol_start, swap, level, off):
        """Runs one accepted sample through every section; returns (re, im, release mask)."""
        threshold = level << 8
        off_count = off if off > 1 else 1
        mask = 0
        for section, state in enumerate(self.states[channel]):
            active = state.active
            in_use = state.enable[active]

            # subtract feed-forward, add loop product
            big_re = x_re << 4
            big_im = x_im << 4
            if state.valid:
                fr = state.fr
                fi = state.fi
                gr = state.gr
                gi = state.gi
                y_re = big_re - fr + gr
                y_im = big_im - fi + gi
                if y_re > 524287:
                    y_re = 524287
                elif y_re < -524288:
                    y_re = -524288
                if y_im > 524287:
                    y_im = 524287
                elif y_im < -524288:
                    y_im = -524288
                if in_use:
                    removed = (abs(fr - gr) + abs(fi - gi)) >> 4
                    if removed > 65535:
                        removed = 65535
                else:
                    removed = 0
            else:
                y_re = big_re
                y_im = big_im
                removed = 0

            # round and saturate the output
            out_re = y_re >> 4
            rest = y_re & 15
            if rest > 8 or (rest == 8 and out_re & 1):
                out_re += 1
            out_im = y_im >> 4
            rest = y_im & 15
            if rest > 8 or (rest == 8 and out_im & 1):
                out_im += 1
            if out_re > 32767:
                out_re = 32767
            elif out_re < -32768:
                out_re = -32768
            if out_im > 32767:
                out_im = 32767
            elif out_im < -32768:
                out_im = -32768

            # swap, release and removed-magnitude accumulator
            if swap:
                if not state.keep:
                    active = 1 - active
                    state.active = active
                    state.below = 0
            elif symbol_start and in_use:
                if state.acc < threshold:
                    if state.below < 7:
                        state.below += 1
                    if state.below >= off_count:
                        state.enable[active] = 0
                        mask |= 1 << section
                else:
                    state.below = 0
            if symbol_start:
                state.acc = removed
            else:
                acc = state.acc + removed
                state.acc = acc if acc < ACC_MAX else ACC_MAX

            # form products with the bank in use after this sample
            if state.enable[active]:
                zr = state.zr[active]
                zi = state.zi[active]
                k = state.k[active]
                value = zr * x_re - zi * x_im
                state.fr = value >> 7 if value >= 0 else -((-value) >> 7)
                value = zr * x_im + zi * x_re
                state.fi = value >> 7 if value >= 0 else -((-value) >> 7)
                # G = trunc0((P - trunc0(P / 2^k)) / 2^11) on the full product P = z Y, part by part
                value = zr * y_re - zi * y_im
                if value >= 0:
                    state.gr = (value - (value >> k)) >> 11
                else:
                    value = -value
                    state.gr = -((value - (value >> k)) >> 11)
                value = zr * y_im + zi * y_re
                if value >= 0:
                    state.gi = (value - (value >> k)) >> 11
                else:
                    value = -value
                    state.gi = -((value - (value >> k)) >> 11)
                state.valid = 1
            else:
                state.valid = 0

            x_re = out_re
            x_im = out_im
        return x_re, x_im, mask


class PowerLane:
    """Error power and its code."""

    @staticmethod
    def power(i, q):
        return i * i + q * q

    @staticmethod
    def code(power):
        return pack(power, 0)


class Detector:
    """Map update arithmetic and the channel noise floors."""

    def __init__(self):
        self.floor = [FLOOR_RESET] * CHANNELS
        self.floor_code = [pack(FLOOR_RESET, 7)] * CHANNELS

    def reset_floor(self, channel):
        self.floor[channel] = FLOOR_RESET
        self.floor_code[channel] = pack(FLOOR_RESET, 7)

    def hot_limit(self, channel, thresh):
        return min(self.floor_code[channel] + thresh, 4095)

    @staticmethod
    def update(word, code, a, hot_limit, on, off):
        power = word >> 4
        persistence = (word >> 1) & 7
        erased = word & 1
        power = pack(unpack(power) * ((1 << a) - 1) + unpack(code), a)
        if code > hot_limit:
            persistence = persistence + 1 if persistence < 7 else 7
        else:
            persistence = persistence - 1 if persistence > 0 else 0
        if persistence >= on:
            erased = 1
        elif persistence <= off:
            erased = 0
        return (power << 4) | (persistence << 1) | erased

    def pilot(self, channel, power, hot_limit, b):
        if pack(power, 0) <= hot_limit:
            floor = self.floor[channel]
            floor += ((power << 7) - floor) >> b
            self.floor[channel] = floor
            self.floor_code[channel] = pack(floor, 7)


class MapControl:
    """One channel's map, sweep detection and 8K pairing."""

    def __init__(self):
        self.entries = [0] * MAP_ENTRIES
        self.restart()

    def restart(self):
        self.sweep_open = False
        self.last_bin = 0
        self.waiting = None

    def clear(self):
        self.entries = [0] * MAP_ENTRIES
        self.restart()


class PeakTracker:
    """One channel's runs, candidates, section occupancy and retune timing."""

    def __init__(self, sections, latency):
        self.sections = sections
        self.latency = latency
        self.retunes = 0
        self.releases = 0
        self.reset()

    def reset(self):
        self.occupied = [0] * self.sections
        self.entry = [0] * self.sections
        self.holdoff = [0] * self.sections
        self.run_last = None
        self.run_best_entry = 0
        self.run_best_power = -1
        self.run_covered = False
        self.candidates = []
        self.pending_releases = []
        self.retune_close = None
        self.retune_swap = None

    def covers(self, entry):
        for section in range(self.sections):
            if (self.occupied[section] or self.holdoff[section]) and abs(entry - self.entry[section]) <= 2:
                return True
        return False

    def end_run(self):
        if self.run_last is None:
            return
        if not self.run_covered:
            candidate = (self.run_best_power, self.run_best_entry)
            position = len(self.candidates)
            while position > 0 and self.candidates[position - 1][0] < candidate[0]:
                position -= 1
            self.candidates.insert(position, candidate)
            del self.candidates[self.sections:]
        self.run_last = None

    def update(self, entry, erased, power):
        if not erased:
            self.end_run()
            return
        if self.run_last is None or entry != self.run_last + 1:
            self.end_run()
            self.run_best_entry = entry
            self.run_best_power = power
            self.run_covered = False
        elif power > self.run_best_power:
            self.run_best_entry = entry
            self.run_best_power = power
        if not self.run_covered and self.covers(entry):
            self.run_covered = True
        self.run_last = entry

    def retune_pending(self, cycle):
        if self.retune_close is None:
            return False
        if self.retune_swap is not None and cycle >= self.retune_swap + self.latency:
            self.retune_close = None
            self.retune_swap = None
            return False
        return True

    def swap_due(self, cycle, retune_time):
        return (self.retune_close is not None and self.retune_swap is None
                and cycle >= self.retune_close + retune_time)

    def close(self, cycle, holdoff, notches):
        """Closes the sweep; returns (given {section: entry}, occupied before, skipped)."""
        self.end_run()

        # count down hold-off
        for section in range(self.sections):
            if self.holdoff[section]:
                self.holdoff[section] -= 1

        # take in releases
        remaining = []
        for sample_cycle, mask in self.pending_releases:
            if sample_cycle <= cycle - self.latency:
                for section in range(self.sections):
                    if mask >> section & 1:
                        self.occupied[section] = 0
                        self.holdoff[section] = holdoff
                        self.releases = (self.releases + 1) & 0xFF
            else:
                remaining.append((sample_cycle, mask))
        self.pending_releases = remaining

        # give candidates to free sections
        # A held-off section is not free, so it keeps covering its released entry until the count runs out.
        before = list(self.occupied)
        count = sum(before)
        given = {}
        for _power, entry in self.candidates:
            if count >= notches:
                break
            free = [s for s in range(self.sections)
                    if not self.occupied[s] and not self.holdoff[s] and s not in given]
            if not free:
                break
            given[free[0]] = entry
            count += 1

        # schedule the retune or skip it
        skipped = False
        if given:
            if self.retune_pending(cycle):
                given = {}
                skipped = True
            else:
                for section, entry in given.items():
                    self.occupied[section] = 1
                    self.entry[section] = entry
                self.retune_close = cycle
                self.retune_swap = None
                self.retunes = (self.retunes + 1) & 0xFF

        self.candidates = []
        self.run_last = None
        return given, before, skipped

    def view(self):
        notch = tuple((self.occupied[s] << 15) | ((1 if self.holdoff[s] else 0) << 14) | self.entry[s]
                      for s in range(self.sections))
        return notch, (self.releases << 8) | self.retunes


class RegisterFile:
    """Per-channel registers, sticky status and clear windows."""

    def __init__(self, sections):
        self.sections = sections
        self.reset()

    def reset(self):
        self.ctrl = [0] * CHANNELS
        self.avg = [0x0043] * CHANNELS
        self.thresh = [0x0100] * CHANNELS
        self.counts = [0x0013] * CHANNELS
        self.pole = [0x0008] * CHANNELS
        self.release = [0x0000] * CHANNELS
        self.holdoff = [0x0004] * CHANNELS
        self.notches = [self.sections] * CHANNELS
        self.status = [0] * CHANNELS
        self.gstatus = 0
        self.clear_end = [-1] * CHANNELS

    # Field accessors
    def up(self, channel):
        return self.ctrl[channel] & 1

    def mode8k(self, channel):
        return (self.ctrl[channel] >> 1) & 1

    def a(self, channel):
        return self.avg[channel] & 7

    def b(self, channel):
        return (self.avg[channel] >> 4) & 15

    def on(self, channel):
        return self.counts[channel] & 7

    def off(self, channel):
        return (self.counts[channel] >> 4) & 7

    def k(self, channel):
        return self.pole[channel] & 15

    def clearing(self, channel, cycle):
        return cycle <= self.clear_end[channel]

    def legal(self, address, value):
        """Returns the masked field value, or None when a field is outside its range."""
        if address == CTRL:
            return value & 3
        if address == AVG:
            value &= 0xF7
            a = value & 7
            b = value >> 4
            return value if a <= 5 and 1 <= b <= 10 else None
        if address == THRESH:
            return value & 0xFFF
        if address == COUNTS:
            value &= 0x77
            on = value & 7
            off = value >> 4
            return value if on >= 1 and off <= 6 and off < on else None
        if address == POLE:
            value &= 15
            return value if 2 <= value <= 12 else None
        if address == RELEASE:
            return value & 0xFFFF
        if address == HOLDOFF:
            return value & 15
        if address == NOTCHES:
            value &= 7
            return value if value <= self.sections else None
        raise KeyError(address)


class ErasureTransmitter:
    """Formats m_ers beats."""

    @staticmethod
    def erasure(erase, clearing, dropped, down, bin_index, tuser):
        data = erase | (clearing << 1) | (dropped << 2) | (down << 3) | ((bin_index & 0x1FFF) << 16)
        return data, tuser & 0xF

    @staticmethod
    def response(result, address, data, channel):
        return (result << 28) | ((address & 0xFFF) << 16) | (data & 0xFFFF), 0x10 | channel


class IcuModel:
    """Cycle-based model of Gladstone-ICU; call step() once per clock cycle."""

    L_ERS = L_ERS
    T_CLEAR = T_CLEAR

    def __init__(self, notch_sections=4):
        if not 2 <= notch_sections <= 6:
            raise ValueError("notch_sections must be 2 to 6")
        self.sections = notch_sections
        self.L_SMP = sample_latency(notch_sections)
        self.T_RETUNE = retune_time(notch_sections)
        self.cycle = 0
        self.in_reset = True
        self.fft_queue = deque()
        self.ers_queue = deque()
        self._reset()

    # Reset
    def _reset(self):
        self.fft_queue.clear()
        self.ers_queue.clear()
        self.cascade = NotchCascade(self.sections)
        self.detector = Detector()
        self.maps = [MapControl() for _ in range(CHANNELS)]
        self.trackers = [PeakTracker(self.sections, self.L_SMP) for _ in range(CHANNELS)]
        self.regs = RegisterFile(self.sections)
        self.last_sample = [None] * CHANNELS
        self.last_beat = [None] * CHANNELS
        self.views = [self.trackers[c].view() for c in range(CHANNELS)]
        self.pending = []
        self.pending_count = 0

    def _leave_reset(self, cycle):
        self.in_reset = False
        for channel in range(CHANNELS):
            self.regs.clear_end[channel] = cycle + T_CLEAR - 1

    # Delayed visibility
    # Events wait in a heap ordered by the cycle from which reads see them. On a tie the effects of a close
    # (posted L_ERS ahead) go first, because that close came earlier in stream order than a same-cycle write.
    def _post(self, visible, channel, bit=None, view=None, rank=1):
        self.pending_count += 1
        heapq.heappush(self.pending, (visible, rank, self.pending_count, channel, bit, view))

    def _post_status(self, visible, channel, bit):
        self._post(visible, channel, bit=bit)

    def _post_view(self, visible, channel, rank=1):
        self._post(visible, channel, view=self.trackers[channel].view(), rank=rank)

    def _apply_visible(self, cycle):
        pending = self.pending
        while pending and pending[0][0] <= cycle:
            _visible, _rank, _count, channel, bit, view = heapq.heappop(pending)
            if view is not None:
                self.views[channel] = view
            elif channel is None:
                self.regs.gstatus |= 1 << bit
            else:
                self.regs.status[channel] |= 1 << bit

    # Clock cycle
    def step(self, rst_n, smp=None, eq=None):
        """Presents one cycle; returns the (m_fft, m_ers) beats of this cycle, each None or (tdata, tuser)."""
        cycle = self.cycle
        fft = None
        ers = None
        if self.fft_queue and self.fft_queue[0][0] == cycle:
            fft = self.fft_queue.popleft()[1]
        if self.ers_queue and self.ers_queue[0][0] == cycle:
            ers = self.ers_queue.popleft()[1]

        if not rst_n:
            self.in_reset = True
            self._reset()
            self.cycle = cycle + 1
            return fft, ers
        if self.in_reset:
            self._leave_reset(cycle)

        if self.pending:
            self._apply_visible(cycle)

        # sample path before the beat, so a write in this cycle applies from the next
        if smp is not None:
            self.fft_queue.append((cycle + self.L_SMP, self._sample(cycle, smp[0], smp[1])))
        if eq is not None:
            self.ers_queue.append((cycle + L_ERS, self._beat(cycle, eq[0], eq[1])))

        self.cycle = cycle + 1
        return fft, ers

    # Sample stream
    def _sample(self, cycle, tdata, tuser):
        tdata &= 0xFFFFFFFF
        tuser &= 0xF
        channel = tuser & 7
        if channel >= CHANNELS:
            self._post_status(cycle + 1, None, SMP_CHANNEL)
            return tdata, tuser
        last = self.last_sample[channel]
        if last is not None and cycle - last < RATE_CYCLES:
            self._post_status(cycle + 1, channel, SMP_RATE)
            return tdata, tuser
        self.last_sample[channel] = cycle

        symbol_start = tuser >> 3
        tracker = self.trackers[channel]
        swap = symbol_start and tracker.swap_due(cycle, self.T_RETUNE)
        if swap:
            tracker.retune_swap = cycle
        regs = self.regs
        x_re = sign_extend(tdata, 16)
        x_im = sign_extend(tdata >> 16, 16)
        y_re, y_im, mask = self.cascade.process(channel, x_re, x_im, symbol_start, swap,
                                                regs.release[channel], regs.off(channel))
        if mask:
            tracker.pending_releases.append((cycle, mask))
        return ((y_im & 0xFFFF) << 16) | (y_re & 0xFFFF), tuser

    # Error and configuration stream
    def _beat(self, cycle, tdata, tuser):
        tdata &= (1 << 48) - 1
        tuser &= 0x1F
        channel = tuser & 7
        rate = False
        if channel < CHANNELS:
            last = self.last_beat[channel]
            if last is not None and cycle - last < RATE_CYCLES:
                rate = True
            else:
                self.last_beat[channel] = cycle
        if tuser >> 4:
            return self._config(cycle, tdata, channel, rate)
        return self._error_vector(cycle, tdata, tuser, channel, rate)

    def _error_vector(self, cycle, tdata, tuser, channel, rate):
        bin_index = (tdata >> 24) & 0x1FFF
        if channel >= CHANNELS:
            self.regs.gstatus |= 1 << EQ_CHANNEL
            return ErasureTransmitter.erasure(0, 0, 1, 0, bin_index, tuser)
        regs = self.regs
        if rate:
            regs.status[channel] |= 1 << EQ_RATE
            return ErasureTransmitter.erasure(0, 0, 1, 0, bin_index, tuser)
        mode8k = regs.mode8k(channel)
        if not mode8k and bin_index >= MAP_ENTRIES:
            regs.status[channel] |= 1 << BIN_RANGE
            return ErasureTransmitter.erasure(0, 0, 1, 0, bin_index, tuser)
        if not regs.up(channel):
            return ErasureTransmitter.erasure(0, 0, 0, 1, bin_index, tuser)
        if regs.clearing(channel, cycle):
            return ErasureTransmitter.erasure(0, 1, 0, 0, bin_index, tuser)
        i = sign_extend(tdata, 12)
        q = sign_extend(tdata >> 12, 12)
        erase = self._apply(cycle, channel, bin_index, i, q, (tuser >> 3) & 1, mode8k)
        return ErasureTransmitter.erasure(erase, 0, 0, 0, bin_index, tuser)

    def _apply(self, cycle, channel, bin_index, i, q, pilot, mode8k):
        """Applies an accepted error vector to the map; returns its erase bit."""
        regs = self.regs
        area = self.maps[channel]
        tracker = self.trackers[channel]
        entries = area.entries
        entry = bin_index >> 1 if mode8k else bin_index
        power = PowerLane.power(i, q)

        # detect the sweep
        new_sweep = not area.sweep_open or bin_index <= area.last_bin
        close = new_sweep and area.sweep_open
        area.sweep_open = True
        area.last_bin = bin_index

        erase = entries[entry] & 1

        # beat parameters
        a = regs.a(channel)
        on = regs.on(channel)
        off = regs.off(channel)
        thresh = regs.thresh[channel]
        hot_limit = self.detector.hot_limit(channel, thresh)

        # choose the update this beat starts
        update = None
        update_old = False
        if not mode8k:
            update = (entry, PowerLane.code(power))
        else:
            waiting = area.waiting
            if waiting is None:
                area.waiting = (entry, power)
            elif waiting[0] == entry and not new_sweep:
                update = (entry, pack(waiting[1] + power, 1))
                area.waiting = None
            else:
                update = (waiting[0], PowerLane.code(waiting[1]))
                update_old = close
                area.waiting = (entry, power)

        if update is not None:
            target, code = update
            word = Detector.update(entries[target], code, a, hot_limit, on, off)
            entries[target] = word

        # feed the tracker in order: old-sweep update, close, current-sweep update
        if update is not None and update_old:
            tracker.update(update[0], word & 1, word >> 4)
        if close:
            self._close(cycle, channel)
        if update is not None and not update_old:
            tracker.update(update[0], word & 1, word >> 4)

        if pilot:
            self.detector.pilot(channel, power, hot_limit, regs.b(channel))
        return erase

    def _close(self, cycle, channel):
        regs = self.regs
        tracker = self.trackers[channel]
        given, before, skipped = tracker.close(cycle, regs.holdoff[channel], regs.notches[channel])


        # write the shadow banks
        if given:
            mode8k = regs.mode8k(channel)
            k = regs.k(channel)
            for section in range(self.sections):
                if before[section]:
                    self.cascade.write_shadow(channel, section, 1, 0, 0, 0, 0)
                elif section in given:
                    zr, zi = entry_zero(given[section], mode8k)
                    self.cascade.write_shadow(channel, section, 0, 1, zr, zi, k)
                else:
                    self.cascade.write_shadow(channel, section, 0, 0, 0, 0, 0)

        # Register reads see the close from e + L_ERS on, the cycle in which the tracker gets its record.
        if skipped:
            self._post_status(cycle + L_ERS, channel, RETUNE_SKIP)
        self._post_view(cycle + L_ERS, channel, rank=0)

    def _config(self, cycle, tdata, channel, rate):
        opcode = (tdata >> 44) & 15
        address = (tdata >> 32) & 0xFF
        if opcode == OPCODE_MAP_READ:
            address = tdata & 0xFFF
        regs = self.regs
        if channel >= CHANNELS:
            regs.gstatus |= 1 << EQ_CHANNEL
            return ErasureTransmitter.response(RESULT_CHANNEL, address, 0, channel)
        if rate:
            regs.status[channel] |= 1 << EQ_RATE
            return ErasureTransmitter.response(RESULT_RATE, address, 0, channel)
        if opcode == OPCODE_WRITE:
            result, data = self._write(cycle, channel, address, tdata & 0xFFFF)
        elif opcode == OPCODE_READ:
            result, data = self._read(cycle, channel, address)
        elif opcode == OPCODE_MAP_READ:
            if regs.clearing(channel, cycle):
                result, data = RESULT_CLEARING, 0
            else:
                result, data = RESULT_OK, self.maps[channel].entries[address]
        else:
            result, data = RESULT_OPCODE, 0
        if result in (RESULT_OPCODE, RESULT_ADDRESS):
            regs.status[channel] |= 1 << CFG_BAD
        elif result == RESULT_RANGE:
            regs.status[channel] |= 1 << CFG_RANGE
        return ErasureTransmitter.response(result, address, data, channel)

    # Register access
    def _read(self, cycle, channel, address):
        regs = self.regs
        simple = {CTRL: regs.ctrl, AVG: regs.avg, THRESH: regs.thresh, COUNTS: regs.counts,
                  POLE: regs.pole, RELEASE: regs.release, HOLDOFF: regs.holdoff, NOTCHES: regs.notches}
        if address in simple:
            return RESULT_OK, simple[address][channel]
        if address == STATUS:
            return RESULT_OK, regs.status[channel] | (regs.clearing(channel, cycle) << CLEARING)
        if address == COUNT:
            return RESULT_OK, self.views[channel][1]
        if address == FLOOR:
            return RESULT_OK, self.detector.floor_code[channel]
        if address == GSTATUS:
            return RESULT_OK, regs.gstatus
        if NOTCH_BASE <= address < NOTCH_BASE + self.sections:
            return RESULT_OK, self.views[channel][0][address - NOTCH_BASE]
        return RESULT_ADDRESS, 0

    def _write(self, cycle, channel, address, value):
        regs = self.regs
        if address == STATUS:
            regs.status[channel] &= ~value & 0x3F
            return self._read(cycle, channel, address)
        if address == GSTATUS:
            regs.gstatus &= ~value & 0x3
            return self._read(cycle, channel, address)
        if address > NOTCHES:
            return RESULT_ADDRESS, 0
        field = regs.legal(address, value)
        if field is None:
            return RESULT_RANGE, self._read(cycle, channel, address)[1]
        if address == CTRL:
            self._write_ctrl(cycle, channel, field)
        else:
            table = {AVG: regs.avg, THRESH: regs.thresh, COUNTS: regs.counts, POLE: regs.pole,
                     RELEASE: regs.release, HOLDOFF: regs.holdoff, NOTCHES: regs.notches}
            table[address][channel] = field
        return self._read(cycle, channel, address)

    def _write_ctrl(self, cycle, channel, value):
        regs = self.regs
        old = regs.ctrl[channel]
        regs.ctrl[channel] = value
        if value == old:
            return
        was_up = old & 1
        now_up = value & 1
        if now_up and (not was_up or (old ^ value) & 2):
            regs.clear_end[channel] = cycle + T_CLEAR
            self.maps[channel].clear()
            self.detector.reset_floor(channel)
            self._reset_notches(cycle, channel)
        elif was_up and not now_up:
            self.maps[channel].restart()
            self._reset_notches(cycle, channel)

    def _reset_notches(self, cycle, channel):
        self.cascade.reset_channel(channel)
        self.trackers[channel].reset()
        self._post_view(cycle + 1, channel)

    # Debug access
    def register(self, channel, address):
        """Returns the data that a read presented in the next cycle would return (None if refused)."""
        if self.pending:
            self._apply_visible(self.cycle)
        result, data = self._read(self.cycle, channel, address)
        return data if result == RESULT_OK else None

    def map_entry(self, channel, entry):
        return self.maps[channel].entries[entry]
