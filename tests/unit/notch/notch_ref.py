"""Reference arithmetic of the notch cascade and the rotator, from the interface text."""

CHANNELS = 5
SPACING = 5
ANGLE_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5]


def trunc0(value, shift):
    if value < 0:
        return -((-value) >> shift)
    return value >> shift


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def angle_word(entry, mode8k):
    if mode8k:
        return (4 * (4 * entry + 1 - 8192)) % 65536
    return (16 * (entry - 2048)) % 65536


def rotate(angle):
    """Zero of an angle word, steps 1 to 5 of the retune rules."""
    quadrant = angle >> 14
    z = 16 * (angle & 0x3FFF)
    x, y = 39797, 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
    c = (x + 16) >> 5
    s = (y + 16) >> 5
    zr, zi = [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
    zr = max(-2047, min(2047, zr))
    zi = max(-2047, min(2047, zi))
    while zr * zr + zi * zi > 1 << 22:
        if abs(zr) >= abs(zi):
            zr += -1 if zr > 0 else 1
        else:
            zi += -1 if zi > 0 else 1
    return zr, zi


class Bank:
    def __init__(self):
        self.enable = 0
        self.keep = 0
        self.zr = 0
        self.zi = 0
        self.k = 0


class ChannelState:
    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.active = 0
        self.count = 0
        self.acc = 0
        self.f = (0, 0)
        self.g = (0, 0)


class Section:
    def __init__(self):
        self.state = [ChannelState() for _ in range(CHANNELS)]

    def clear(self, channel):
        if channel < CHANNELS:
            self.state[channel] = ChannelState()

    def write(self, channel, keep, enable, zr, zi, k):
        if channel >= CHANNELS:
            return
        st = self.state[channel]
        bank = st.banks[1 - st.active]
        bank.keep, bank.enable, bank.zr, bank.zi, bank.k = keep, enable, zr, zi, k

    def process(self, slot):
        """One accepted or bypassed sample; returns (output x, released)."""
        x_re, x_im = slot['x']
        if not slot['accept']:
            return (x_re, x_im), False, (16 * x_re, 16 * x_im)
        st = self.state[slot['channel']]
        old = st.banks[st.active]
        f = st.f if old.enable else (0, 0)
        g = st.g if old.enable else (0, 0)
        y = tuple(sat(16 * xv - fv + gv, 20) for xv, fv, gv in zip((x_re, x_im), f, g))
        out = tuple(sat(rne(v, 4), 16) for v in y)
        if old.enable:
            r = (f[0] - g[0], f[1] - g[1])
            d = min((abs(r[0]) + abs(r[1])) >> 4, 65535)
        else:
            d = 0
        released = False
        if slot['start']:
            if slot['swap']:
                if not st.banks[1 - st.active].keep:
                    st.active = 1 - st.active
                    st.count = 0
            elif old.enable:
                below = st.acc < slot['level'] * 256
                st.count = min(st.count + 1, 7) if below else 0
                if below and st.count >= max(slot['off'], 1):
                    old.enable = 0
                    released = True
            st.acc = d
        else:
            st.acc = min(st.acc + d, (1 << 32) - 1)
        new = st.banks[st.active]
        if new.enable:
            zr, zi = new.zr, new.zi
            st.f = (wrap(trunc0(zr * x_re - zi * x_im, 7), 21),
                    wrap(trunc0(zr * x_im + zi * x_re, 7), 21))
            p = (zr * y[0] - zi * y[1], zr * y[1] + zi * y[0])
            st.g = tuple(wrap(trunc0(pv - trunc0(pv, new.k), 11), 21) for pv in p)
        return out, released, y


class Cascade:
    """Cycle model of icu_notch_cascade at its ports."""

    def __init__(self, sections):
        self.n = sections
        self.latency = 2 * sections + 2

    def run(self, cycles):
        """cycles: list of dicts of port inputs per cycle; returns the list of output events."""
        n = self.n
        sections = [Section() for _ in range(n)]
        events = []
        age = [SPACING] * CHANNELS
        ready = [0] * CHANNELS
        taken_prev = [0] * CHANNELS
        writes = [(t, inp['wr']) for t, inp in enumerate(cycles) if inp['wr'] is not None]
        write_next = [0] * n
        port = None
        for t, inp in enumerate(cycles):
            # ready level as the bench drives it
            ready = [(ready[c] and not taken_prev[c]) or inp['ready_set'][c] for c in range(CHANNELS)]
            taken = [0] * CHANNELS
            if inp['rst_n'] == 0:
                # everything returns to reset; beats in flight are dropped by the caller's window
                sections = [Section() for _ in range(n)]
                age = [SPACING] * CHANNELS
                ready = [0] * CHANNELS
                landed = sum(1 for wt, _ in writes if wt <= t + 1)
                write_next = [max(w, landed) for w in write_next]
                port = None
                taken_prev = taken
                continue
            # input stage on the slot in the port register
            if port is not None:
                s = port
                channel = s['user'] & 7
                start = s['user'] >> 3
                slot = None
                if s['valid']:
                    accept = channel < CHANNELS and age[channel] == SPACING
                    if channel >= CHANNELS:
                        events.append((t, 'chan_err'))
                    elif not accept:
                        events.append((t, 'rate_err', channel))
                    own_reset = s['reset'] is not None and s['reset'] == channel
                    swap = accept and start and ready[channel] and not own_reset
                    if swap:
                        taken[channel] = 1
                        events.append((t, 'taken', channel))
                    slot = dict(valid=1, accept=accept, channel=channel, start=start, swap=swap,
                                x=(wrap(s['data'] & 0xFFFF, 16), wrap(s['data'] >> 16, 16)),
                                level=inp['level'][channel] if channel < CHANNELS else 0,
                                off=inp['off'][channel] if channel < CHANNELS else 0)
                    if accept:
                        for c in range(CHANNELS):
                            if age[c] != SPACING:
                                age[c] += 1
                        age[channel] = 1
                    else:
                        age = [a + 1 if a != SPACING else a for a in age]
                else:
                    age = [a + 1 if a != SPACING else a for a in age]
                self._pass(sections, slot, s, writes, write_next, events, t)
            else:
                age = [a + 1 if a != SPACING else a for a in age]
            port = dict(valid=inp['valid'], data=inp['data'], user=inp['user'],
                        reset=inp['reset'], presented=t)
            taken_prev = taken
        return events

    def _pass(self, sections, slot, port, writes, write_next, events, t):
        s_time = port['presented']
        mask = 0
        y = None
        for i, section in enumerate(sections):
            # shadow writes that land before the slot's first cycle in this section
            while write_next[i] < len(writes) and writes[write_next[i]][0] <= s_time + 2 * i - 1:
                wt, wr = writes[write_next[i]]
                if wr['section'] == i:
                    section.write(wr['channel'], wr['keep'], wr['enable'], wr['zr'], wr['zi'], wr['k'])
                write_next[i] += 1
            if port['reset'] is not None:
                section.clear(port['reset'])
            if slot is not None:
                out, released, y = section.process(slot)
                slot = dict(slot, x=out)
                if released:
                    mask |= 1 << i
        if slot is not None:
            done = s_time + self.latency
            data = (slot['x'][0] & 0xFFFF) | ((slot['x'][1] & 0xFFFF) << 16)
            events.append((done, 'fft', data, port['user']))
            if slot['accept'] and slot['start']:
                events.append((done, 'release', slot['channel'], mask, int(bool(slot['swap']))))
