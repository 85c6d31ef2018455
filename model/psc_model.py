"""Reference model of the Winnipeg-PSC frame, registers and display stream."""

import math

import numpy as np

SIZE = 512
TURN = 8192
QUARTER = 2048
MAX_SAMPLES = 2048

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
SPP = 0x05
MAX_STEP = 0x06
DECAY = 0x07
DROP_COUNT = 0x08
STEP_COUNT = 0x09
SINE_ADDR = 0x0A
SINE_DATA = 0x0B
H_BLANK = 0x0C
V_BLANK = 0x0D
THRESH_BASE = 0x10

CHIP_ID = 0x5053

RASTER_EN = 1 << 0
VID_RESET = 1 << 1
RASTER_RESET = 1 << 2
DISP_EN = 1 << 3

IRQ_DROP = 1 << 0
IRQ_STEP = 1 << 1
IRQ_FRAME = 1 << 2
IRQ_CLEAR = 1 << 3

RESET_VALUES = {
    ID: CHIP_ID,
    CTRL: 0x0000,
    STATUS: 0x0000,
    IRQ_STATUS: 0x0000,
    IRQ_ENABLE: 0x0000,
    SPP: 0x0400,
    MAX_STEP: 0x0010,
    DECAY: 0x0000,
    DROP_COUNT: 0x0000,
    STEP_COUNT: 0x0000,
    SINE_ADDR: 0x0000,
    H_BLANK: 0x0040,
    V_BLANK: 0x0008,
}
for _k in range(1, 16):
    RESET_VALUES[THRESH_BASE + _k] = 16 * _k

# writable bits of each read-write register
WRITE_MASKS = {
    CTRL: 0x000F,
    IRQ_ENABLE: 0x000F,
    SPP: 0x07FF,
    MAX_STEP: 0x00FF,
    DECAY: 0x0FFF,
    SINE_ADDR: 0x07FF,
    H_BLANK: 0x03FF,
    V_BLANK: 0x00FF,
}
for _k in range(1, 16):
    WRITE_MASKS[THRESH_BASE + _k] = 0x00FF


def sine_entry(k):
    return int(math.floor(65535 * math.sin((k + 0.5) * math.pi / 2 / QUARTER) + 0.5))


def sine_table():
    return [sine_entry(k) for k in range(QUARTER)]


def sine(table, a):
    quadrant = (a >> 11) & 3
    index = a & (QUARTER - 1)
    if quadrant & 1:
        index = QUARTER - 1 - index
    value = table[index]
    if value is None:
        raise ValueError(f"sine table entry {index} is not loaded (azimuth {a})")
    return -value if quadrant & 2 else value


def cosine(table, a):
    return sine(table, (a + QUARTER) % TURN)


def table_indices(a):
    """Table entries read for S(a) and C(a)."""
    index = a & (QUARTER - 1)
    return sorted({index, QUARTER - 1 - index})


def sample_value(index, seed):
    """Range sample of the test spokes, the same integer hash as in the testbench."""
    h = (seed * 2654435761 + index * 40503) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    return (h >> 8) & 0xFF


def spoke_samples(seed, beats):
    return [sample_value(i, seed) for i in range(beats)]


# pixel-centre coordinates in half pixels, y up
_x = np.arange(SIZE, dtype=np.int64)
X2 = (2 * _x - 511)[np.newaxis, :]
Y2 = (511 - 2 * _x)[:, np.newaxis]


def fan_pixels(table, spp, p, a, levels):
    """Intensity of every pixel of the fan from p to a (0 where not covered)."""
    n = len(levels)
    s_p, c_p = sine(table, p), cosine(table, p)
    s_a, c_a = sine(table, a), cosine(table, a)
    e_p = c_p * X2 - s_p * Y2
    e_a = c_a * X2 - s_a * Y2
    f = spp * (s_a * X2 + c_a * Y2)
    s = f >> 25
    covered = (e_p > 0) & (e_a <= 0) & (s >= 0) & (s < n)
    lut = np.asarray(levels, dtype=np.uint8)
    out = np.zeros((SIZE, SIZE), dtype=np.uint8)
    out[covered] = lut[s[covered]]
    return out


class Chip:
    """Registers and frame as seen at the ports, advanced one event at a time."""

    def __init__(self):
        self.table = [None] * QUARTER
        self.reset()

    def reset(self):
        self.regs = dict(RESET_VALUES)
        self.frame = np.zeros((SIZE, SIZE), dtype=np.uint8)
        self.previous = None
        self.clear_done = False
        self.drop_count = 0
        self.step_count = 0
        self.irq_status = 0
        self.discarded = 0

    # registers

    def write(self, address, data):
        data &= 0xFFFF
        if address == SINE_DATA:
            index = self.regs[SINE_ADDR]
            self.table[index] = data
            self.regs[SINE_ADDR] = (index + 1) % QUARTER
        elif address == IRQ_STATUS:
            self.irq_status &= ~data
        elif address in WRITE_MASKS:
            self.regs[address] = data & WRITE_MASKS[address]
        if address == CTRL and data & RASTER_RESET:
            self.previous = None

    def read(self, address):
        if address == DROP_COUNT:
            return min(self.drop_count, 0xFFFF)
        if address == STEP_COUNT:
            return min(self.step_count, 0xFFFF)
        if address == IRQ_STATUS:
            return self.irq_status
        if address == SINE_DATA:
            return 0
        return self.regs.get(address, 0)

    def thresholds(self):
        return [self.regs[THRESH_BASE + k] for k in range(1, 16)]

    def level(self, value):
        return sum(1 for t in self.thresholds() if value >= t)

    # video and drawing

    def drawing(self):
        return bool(self.regs[CTRL] & RASTER_EN) and self.clear_done

    def finish_clear(self):
        """The clear pass after rst_n has finished."""
        if not self.clear_done:
            self.clear_done = True
            self.irq_status |= IRQ_CLEAR

    def spoke(self, azimuth, samples, dropped=False):
        """Apply one spoke as received; returns the fan's start azimuth or None."""
        if dropped:
            self.drop_count += 1
            self.irq_status |= IRQ_DROP
            return None
        kept = samples[:MAX_SAMPLES]
        if not kept:
            return None

        # Drawing off: the spoke is discarded and the next one drawn is a first spoke.
        if not self.drawing():
            self.previous = None
            self.discarded += 1
            return None

        levels = [self.level(v) for v in kept]
        return self.draw(azimuth & (TURN - 1), levels)

    def step_start(self, a):
        p = self.previous
        step = None if p is None else (a - p) % TURN
        if step is None or step == 0 or step > (self.regs[MAX_STEP] & 0xFF):
            self.step_count += 1
            self.irq_status |= IRQ_STEP
            return (a - 1) % TURN
        return p

    def draw(self, a, levels):
        p = self.step_start(a)
        self.previous = a
        fan = fan_pixels(self.table, self.regs[SPP] & 0x7FF, p, a, levels)
        np.maximum(self.frame, fan, out=self.frame)
        return p

    def decay(self, passes=1):
        step = (self.regs[DECAY] >> 8) & 0xF
        for _ in range(passes):
            self.frame = np.maximum(self.frame.astype(np.int16) - step, 0).astype(np.uint8)


# display stream

def frame_words(frame):
    """The frame as 64-bit words of 16 pixels, 32 a line, pixel x at nibble x mod 16."""
    nibbles = frame.reshape(SIZE, SIZE // 16, 16).astype(np.uint64)
    shifts = (4 * np.arange(16, dtype=np.uint64))[np.newaxis, np.newaxis, :]
    return np.bitwise_or.reduce(nibbles << shifts, axis=2).reshape(-1)


def words_to_frame(words):
    nibbles = (words[:, np.newaxis] >> (4 * np.arange(16, dtype=np.uint64))) & np.uint64(0xF)
    return nibbles.astype(np.uint8).reshape(SIZE, SIZE)


def display_pairs(frame):
    """disp_data bytes of the active pixels, line by line."""
    pairs = frame.reshape(SIZE, SIZE // 2, 2).astype(np.uint16)
    return (pairs[:, :, 0] | (pairs[:, :, 1] << 4)).astype(np.uint8)


def display_stream(frame, h_blank, v_blank):
    """One frame period of (valid, line_start, frame_start, data) per disp_clk cycle."""
    pairs = display_pairs(frame)
    cycles = []
    for y in range(SIZE):
        for j in range(SIZE // 2):
            cycles.append((1, int(j == 0), int(j == 0 and y == 0), int(pairs[y, j])))
        cycles.extend([(0, 0, 0, 0)] * h_blank)
    cycles.extend([(0, 0, 0, 0)] * ((SIZE // 2 + h_blank) * v_blank))
    return cycles


def write_frame_hex(path, frame, note):
    """Sparse $readmemh image of the frame words; absent words are 0."""
    words = frame_words(frame)
    lines = [f"// {note}"]
    expect_address = -1
    for address, word in enumerate(words):
        if word == 0:
            continue
        if address != expect_address:
            lines.append(f"@{address:x}")
        lines.append(f"{int(word):016x}")
        expect_address = address + 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_frame_hex(path):
    words = np.zeros(SIZE * SIZE // 16, dtype=np.uint64)
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16)
            address += 1
    return words_to_frame(words)


def self_check():
    """Fans of one turn cover every pixel exactly once, and the table meets its formula."""
    table = sine_table()
    assert table[0] == 25 and table[QUARTER - 1] == 65535
    assert all(abs(65535 * math.sin((k + 0.5) * math.pi / 2 / QUARTER) - table[k]) <= 0.5 for k in range(QUARTER))
    count = np.zeros((SIZE, SIZE), dtype=np.int32)
    width = 128
    for a in range(width - 1, TURN, width):
        count += fan_pixels(table, 256, (a - width) % TURN, a, [1] * MAX_SAMPLES)
    assert count.min() == 1 and count.max() == 1, "fans overlap or leave gaps"
    chip = Chip()
    chip.table = table
    chip.write(SPP, 0x0100)
    chip.write(CTRL, RASTER_EN)
    chip.spoke(990, [255] * 10)
    assert chip.discarded == 1 and chip.previous is None and chip.step_count == 0
    chip.finish_clear()
    chip.spoke(1000, [255] * 10)
    assert chip.step_count == 1 and chip.previous == 1000
    chip.spoke(1016, [255] * 10)
    assert chip.step_count == 1
    chip.spoke(1033, [255] * 10)
    assert chip.step_count == 2
    chip.spoke(1033, [])
    assert chip.step_count == 2
    chip.write(CTRL, 0)
    chip.spoke(1034, [255] * 10)
    chip.spoke(1035, [255] * 10)
    assert chip.discarded == 3 and chip.step_count == 2 and chip.drop_count == 0
    chip.write(CTRL, RASTER_EN)
    before = chip.frame.copy()
    assert chip.spoke(1036, [255] * 10) == 1035 and chip.step_count == 3
    assert np.array_equal(np.maximum(before, fan_pixels(table, 0x0100, 1035, 1036, [15] * 10)), chip.frame)
    words = frame_words(chip.frame)
    assert np.array_equal(words_to_frame(words), chip.frame)
    print("model self-check passed")


if __name__ == "__main__":
    self_check()
