#!/usr/bin/env python3
"""Writes the testbench programs and expected frames of tests/cases from the reference model."""

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import psc_model as m  # noqa: E402

# program operations, one 64-bit word each (see tb/psc_chip_tb_program.svh)
OP_END = 0x00
OP_SPOKE = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT_IDLE = 0x04
OP_CHECK_FRAME = 0x05
OP_TABLE = 0x06
OP_DELAY = 0x07
OP_VID_WAIT = 0x08
OP_VID_AT = 0x09
OP_RSTN = 0x0A
OP_WAIT_FRAME = 0x0B
OP_MEASURE = 0x0C
OP_POLL = 0x0D
OP_SPI_ACROSS_RESET = 0x0E
OP_IRQ = 0x0F
OP_DISP = 0x10
OP_STEP = 0x11
OP_VID_HOLD = 0x12
OP_SAME = 0x13
OP_TEST_MODE_WRITE = 0x14
OP_COUNTER_VIEW = 0x15
OP_WRITE_IN_SPOKE = 0x16
OP_RESET_AT = 0x17
OP_FAN_MARK = 0x18

SPOKE_VALID_GAPS = 1
SPOKE_JUNK = 2

WRITE_FAST_CS = 1

READ_EITHER = 1

RELEASE_AFTER_RST_N = 1
RELEASE_AFTER_WRITE = 2

RESET_AT_RST_N = 0
RESET_AT_CTRL = 1
RESET_AT_RELEASE = 2

DISP_STOP = 1
DISP_START = 2

NO_FRAME = 0xFFFF
BASE_CTRL = m.RASTER_EN

# W, the longest fan in core cycles (design specification, section Wedge time)
FAN_LIMIT = 3077

# Core cycles between the step interrupts of each chain of run fans, in program
# order, measured on the frozen RTL with bench run test=fans. The specification
# bounds a fan only by W, so these are the RTL's own figures and must be
# measured again if the RTL changes.
FAN_CYCLES = [4054, 4154, 600, 536, 600, 665, 471, 382, 247, 248, 246, 246, 247, 246, 248, 248, 247, 247, 248, 247, 246, 247, 246, 248]


class Scenario:
    """Builds one run's program and runs the model alongside it."""

    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.chip = m.Chip()
        self.standard_table = m.sine_table()
        self.words = []
        self.frames = 0
        self.spokes = 0
        self.steps = 0
        self.display_on = False
        self.open_spoke = False
        self.pending = False
        self.step_slack = 0
        self.deferred = []

    def emit(self, op, fields, note):
        assert 0 <= fields < (1 << 56)
        self.words.append(((op << 56) | fields, note))

    # registers

    def write(self, address, data, fast_cs=False, bits=16, model=True):
        drawing = address in (m.SPP, m.MAX_STEP) or m.THRESH_BASE < address < m.THRESH_BASE + 16
        if drawing and self.pending:
            if self.open_spoke:
                self.terminate(gap=3000)
            self.wait_idle()
        flags = WRITE_FAST_CS if fast_cs else 0
        self.emit(OP_WRITE, (bits << 48) | (flags << 40) | (address << 32) | (data & 0xFFFF),
                  f"write 0x{address:02x} = 0x{data:04x}" + (f" ({bits} bits)" if bits != 16 else ""))
        if model and bits >= 16:
            groups = bits // 16
            self.chip.write(address, data if groups % 2 else ~data)
        if address == m.CTRL:
            self.display_on = bool(data & m.DISP_EN)

    def write_in_spoke(self, address, data):
        """A write that takes effect 50 ns before the last beat of the next queued spoke is sampled;
        that spoke and the one queued behind it are held until then."""
        self.emit(OP_WRITE_IN_SPOKE, (address << 32) | data,
                  f"write 0x{address:02x} = 0x{data:04x} 50 ns before the last beat of the next spoke")
        self.chip.write(address, data)

    def test_mode_write(self, address, data):
        """A write shifted in on clk_core edges in test mode."""
        self.emit(OP_TEST_MODE_WRITE, (address << 32) | data, f"test mode write 0x{address:02x} = 0x{data:04x}")
        self.chip.write(address, data)

    def read(self, address, expect=None, mask=0xFFFF, low=None, high=None, either=None):
        if either is not None:
            low, high = (v & mask for v in either)
            self.emit(OP_READ, (READ_EITHER << 55) | (address << 48) | (mask << 32) | (low << 16) | high,
                      f"read 0x{address:02x} & 0x{mask:04x} is 0x{low:04x} or 0x{high:04x}")
            return
        if low is None:
            value = self.chip.read(address) if expect is None else expect
            low = high = value & mask
            if address == m.STEP_COUNT:
                high = min(low + self.step_slack, 0xFFFF)
        self.emit(OP_READ, (address << 48) | (mask << 32) | (low << 16) | high,
                  f"read 0x{address:02x} & 0x{mask:04x} in 0x{low:04x}..0x{high:04x}")

    def poll(self, address, mask, value, timeout_us=2000):
        self.emit(OP_POLL, (address << 48) | (mask << 32) | (timeout_us << 16) | value,
                  f"poll 0x{address:02x} & 0x{mask:04x} == 0x{value:04x}")
        if address == m.STATUS and mask & value & 0x0001:
            self.chip.finish_clear()

    def ctrl(self, bits):
        self.write(m.CTRL, bits | (m.DISP_EN if self.display_on else 0))

    def irq(self):
        level = int(bool(self.chip.irq_status & self.chip.regs[m.IRQ_ENABLE]))
        self.emit(OP_IRQ, level, f"irq is {level}")

    def step(self, text):
        self.steps += 1
        self.emit(OP_STEP, self.steps, text)

    # sine table

    def load_table(self, fast_cs=False):
        self.emit(OP_TABLE, int(fast_cs), "burst load of the sine table")
        self.chip.table = list(self.standard_table)
        self.chip.regs[m.SINE_ADDR] = 0

    def load_entries(self, azimuths):
        wanted = sorted({k for a in azimuths for k in m.table_indices(a % m.TURN)})
        for k in wanted:
            if self.chip.table[k] == self.standard_table[k]:
                continue
            if self.chip.regs[m.SINE_ADDR] != k:
                self.write(m.SINE_ADDR, k)
            self.write(m.SINE_DATA, self.standard_table[k])

    # video

    def spoke(self, azimuth, beats=2048, seed=None, gap=0, flags=0, fate="drawn", preload=True):
        """Queue a spoke; fate is drawn, dropped, lost (reset), unsure (the caller models it) or
        deferred (modelled later by apply_deferred)."""
        if seed is None:
            seed = self.random.randrange(1, 1 << 16)
        azimuth %= m.TURN
        if preload and fate != "lost":
            self.load_entries([azimuth, azimuth - 1])
        assert beats < 4096 and gap < 4096
        self.emit(OP_SPOKE, (flags << 53) | (gap << 41) | (seed << 25) | (beats << 13) | azimuth,
                  f"spoke {self.spokes}: azimuth {azimuth}, {beats} samples, seed {seed}, gap {gap}, {fate}")
        samples = m.spoke_samples(seed, beats)
        discarded = self.chip.discarded
        if fate == "deferred":
            self.deferred.append((azimuth, samples))
        elif fate == "drawn":
            self.chip.spoke(azimuth, samples)
            if self.chip.discarded != discarded:
                self.words[-1] = (self.words[-1][0], self.words[-1][1].replace(", drawn", ", discarded"))
        elif fate == "dropped":
            self.chip.spoke(azimuth, samples, dropped=True)
        elif fate == "unsure":
            self.step_slack += 1
        self.open_spoke = 0 < beats < m.MAX_SAMPLES and fate not in ("lost", "deferred")
        self.pending = True
        self.spokes += 1
        return self.spokes - 1, seed

    def apply_deferred(self):
        """Model the deferred spokes now, in order, for spokes that wait in the line buffer."""
        for azimuth, samples in self.deferred:
            self.chip.spoke(azimuth, samples)
        self.deferred = []

    def terminate(self, gap=0):
        """Header beats only, which end the previous spoke; this spoke stays open with no samples."""
        return self.spoke(0, beats=0, gap=gap, fate="empty", preload=False)

    def fan_chain(self, spokes, expected=0, preload=True):
        """Held spokes (azimuth, beats, gap) of which the first and last take the step rule, timed by
        the bench between their step interrupts against expected core cycles. None sends a header
        alone, which ends the spoke before it."""
        self.vid_hold(True)
        marks = self.chip.step_count
        for entry in spokes:
            if entry is None:
                self.terminate()
            else:
                a, beats, gap = entry
                self.spoke(a, beats=beats, gap=gap, preload=preload)
        self.terminate()
        assert self.chip.step_count - marks == 2, "a chain needs two spokes under the step rule"
        self.emit(OP_FAN_MARK, 1 << 16, "step status cleared, spokes released, first step interrupt")
        self.emit(OP_FAN_MARK, expected, f"next step interrupt after {expected} core cycles")
        self.wait_idle()
        self.chip.irq_status &= ~m.IRQ_STEP

    def vid_wait(self):
        self.emit(OP_VID_WAIT, 0, "video queue empty")

    def vid_at(self, spoke, beat):
        self.emit(OP_VID_AT, (spoke << 16) | beat, f"at spoke {spoke} beat {beat}")

    def vid_hold(self, hold, delay=0):
        self.emit(OP_VID_HOLD, (delay << 8) | int(hold), f"video hold {int(hold)} after {delay} cycles")

    def vid_release(self, mode, ns):
        """Releases the video hold: header 0 of the next spoke meets the first vid_clk edge ns after
        the next rst_n rise or the last write."""
        after = "the next rst_n rise" if mode == RELEASE_AFTER_RST_N else "the last write"
        self.emit(OP_VID_HOLD, (ns << 32) | (mode << 16), f"next header 0 at least {ns} ns after {after}")

    def wait_idle(self):
        self.emit(OP_WAIT_IDLE, 0, "video sent, raster idle")
        self.pending = False

    # display and frame

    def check_frame(self, alternative=None):
        """Compare the next whole display frame with the model frame (or an alternative)."""
        assert not self.open_spoke and not self.pending, "spokes still open or drawing"
        self.frames += 1
        index = self.frames
        m.write_frame_hex(self.frame_path(index), self.chip.frame,
                          f"expected frame {index} of run {self.name}, written by tests/cases/gen_cases.py")
        alt = NO_FRAME
        if alternative is not None:
            self.frames += 1
            alt = self.frames
            m.write_frame_hex(self.frame_path(alt), alternative,
                              f"alternative frame {alt} of run {self.name}, written by tests/cases/gen_cases.py")
        enabled = self.display_on
        if not enabled:
            self.write(m.CTRL, self.chip.regs[m.CTRL] | m.DISP_EN)
        self.emit(OP_CHECK_FRAME, (alt << 16) | index, f"check frame {index}")
        if not enabled:
            self.write(m.CTRL, self.chip.regs[m.CTRL] & ~m.DISP_EN)
            self.emit(OP_DISP, DISP_STOP, "display stops after the frame")
        self.chip.irq_status |= m.IRQ_FRAME

    def frame_path(self, index):
        return os.path.join(HERE, f"{self.name}_f{index}.hex")

    def wait_frame(self, lines=0):
        self.emit(OP_WAIT_FRAME, lines, f"next frame start, then {lines} lines")

    def delay(self, ns, spread=0):
        self.emit(OP_DELAY, (spread << 32) | ns, f"delay {ns} ns (+{spread})")

    # resets

    def rst_n(self, ns=1000, abort=False, after=100):
        """The program goes on `after` ns after rst_n rises; 100 ns is the end of the reset window."""
        assert after < 256
        self.emit(OP_RSTN, (after << 40) | (int(abort) << 32) | ns,
                  f"rst_n low {ns} ns, on {after} ns after it rises" + (", video cut" if abort else ""))
        self.chip.reset()
        self.step_slack = 0
        self.open_spoke = False
        self.pending = False
        self.chip.table = [None] * m.QUARTER
        self.display_on = False

    def ctrl_reset_at(self, offset, length, bits):
        """CTRL gets the reset bits offset ns after the last beat of the held spoke is sampled, and loses
        them length ns later."""
        base = self.chip.regs[m.CTRL] & ~(m.VID_RESET | m.RASTER_RESET)
        fields = (RESET_AT_CTRL << 48) | ((offset & 0xFFFF) << 32) | (length << 16) | ((base | bits) << 4) | base
        self.emit(OP_RESET_AT, fields, f"CTRL reset bits 0x{bits:x} from {offset} ns after the held spoke's last beat "
                  f"for {length} ns")
        self.chip.write(m.CTRL, base | bits)
        self.chip.write(m.CTRL, base)
        self.pending = True

    def rst_n_at(self, offset, length=1000, release=False):
        """rst_n low for length ns from offset ns after the held spoke's last beat is sampled, or with
        release, rising offset ns after a vid_clk edge."""
        kind = RESET_AT_RELEASE if release else RESET_AT_RST_N
        where = "rising after a vid_clk edge" if release else "from the held spoke's last beat"
        self.emit(OP_RESET_AT, (kind << 48) | ((offset & 0xFFFF) << 32) | (length << 16),
                  f"rst_n low {length} ns, {where} + {offset} ns")
        self.chip.reset()
        self.step_slack = 0
        self.open_spoke = False
        self.pending = False
        self.chip.table = [None] * m.QUARTER
        self.display_on = False

    def start(self, spp=0x0400, display=False):
        """Reset and the first settings, used at the start of every run."""
        self.rst_n(1000)
        self.poll(m.STATUS, 0x0001, 0x0001)
        self.write(m.H_BLANK, 16)
        self.write(m.V_BLANK, 1)
        if spp != 0x0400:
            self.write(m.SPP, spp)
        self.display_on = display
        self.ctrl(BASE_CTRL)

    def finish(self):
        self.emit(OP_END, 0, "end")
        path = os.path.join(HERE, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// program of run {self.name}, written by tests/cases/gen_cases.py\n")
            for word, note in self.words:
                handle.write(f"{word:016x} // {note}\n")


# runs

def workload():
    sc = Scenario("workload", seed=11)
    sc.start(spp=0x05A8)
    sc.load_table()
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP)
    sc.step("full spokes back to back at the diagonals, fans of one and two counts")
    azimuths = []
    for centre in (1024, 3072, 5120, 7168):
        a = centre - 3
        for step in (1, 2, 1, 2):
            azimuths.append(a)
            a += step
    for a in azimuths:
        sc.spoke(a, beats=2048, preload=False)
    sc.emit(OP_MEASURE, (FAN_LIMIT << 16) | len(azimuths),
            f"measure each fan from its last beat to raster_idle, at most {FAN_LIMIT} cycles")
    # The widest fans, 240 to 255 counts, across each diagonal. The first
    # spoke of each pair is a step back or a jump and draws one count. 0x5A8
    # is the largest SPP whose 2,048 samples reach the frame corner at 45
    # degrees; 0x6A0 gave the longest polled fan of SPP 0x480 to 0x7F0 in
    # steps of 0x10 (tests/cases/wedge_sweep.py).
    sc.write(m.MAX_STEP, 0x00FF)
    for spp in (0x05A8, 0x06A0):
        sc.write(m.SPP, spp)
        sc.step(f"full spokes back to back, fans of 240 to 255 counts across the diagonals, SPP 0x{spp:03X}")
        azimuths = []
        for centre in (1024, 3072, 5120, 7168):
            for width in (255, 250, 245, 240):
                base = centre - width // 2
                azimuths += [base, base + width]
        for a in azimuths:
            sc.spoke(a, beats=2048, preload=False)
        sc.emit(OP_MEASURE, (FAN_LIMIT << 16) | len(azimuths),
                f"measure each fan from its last beat to raster_idle, at most {FAN_LIMIT} cycles")
    sc.wait_idle()
    sc.read(m.DROP_COUNT, 0)
    sc.read(m.STEP_COUNT)
    sc.irq()
    sc.check_frame()
    sc.finish()


def spi():
    sc = Scenario("spi", seed=12)
    sc.step("first frame 100 ns after rst_n rises, cs_n rising 1 ns after the last edge")
    sc.rst_n(1000, after=100)
    sc.write(m.IRQ_ENABLE, 0x0005, fast_cs=True)
    sc.read(m.IRQ_ENABLE, 0x0005)

    sc.step("reset values")
    for address in range(0x00, 0x20):
        if address in (m.IRQ_ENABLE, m.SINE_DATA):
            continue
        if address == m.STATUS:
            sc.read(address, mask=0x0000)
        elif address == m.IRQ_STATUS:
            sc.read(address, 0, mask=0x0007)
        else:
            sc.read(address, m.RESET_VALUES.get(address, 0))
    for address in (0x20, 0x3F, 0x55, 0x7F):
        sc.read(address, 0)

    sc.step("clear pass")
    sc.poll(m.STATUS, 0x0001, 0x0001)
    sc.read(m.IRQ_STATUS, m.IRQ_CLEAR, mask=0x000F)
    sc.irq()
    sc.write(m.IRQ_ENABLE, m.IRQ_CLEAR)
    sc.irq()
    sc.write(m.IRQ_STATUS, m.IRQ_CLEAR)
    sc.read(m.IRQ_STATUS, 0, mask=0x000F)
    sc.irq()

    sc.step("write and read back every register")
    patterns = (0xFFFF, 0x0000, 0xA5A5, 0x5A5A)
    for address in sorted(m.WRITE_MASKS):
        if address in (m.CTRL, m.SINE_ADDR):
            continue
        for data in patterns:
            sc.write(address, data)
            sc.read(address)
    for address in (m.ID, m.STATUS, m.DROP_COUNT, m.STEP_COUNT, 0x0E, 0x0F, 0x10, 0x44):
        sc.write(address, 0x1234, model=False)
        sc.read(address, mask=0xFFFF if address != m.STATUS else 0xFFF8)
    sc.write(m.SINE_ADDR, 0x0ABC)
    sc.read(m.SINE_ADDR)

    sc.step("a write clocked by clk_core in test mode")
    sc.test_mode_write(m.DECAY, 0x0A5C)
    sc.read(m.DECAY)
    sc.write(m.DECAY, 0x0000)

    sc.step("groups, short and long frames")
    sc.write(m.MAX_STEP, 0x0033, bits=12)
    sc.read(m.MAX_STEP)
    sc.write(m.MAX_STEP, 0x0021, bits=16 + 9)
    sc.read(m.MAX_STEP, 0x0021)
    sc.write(m.MAX_STEP, 0x0010, fast_cs=True)
    sc.read(m.MAX_STEP, 0x0010)
    sc.write(m.THRESH_BASE + 3, 0x0042, bits=32)
    sc.read(m.THRESH_BASE + 3, 0x00BD)
    sc.write(m.THRESH_BASE + 3, 0x0043, bits=48 + 5)
    sc.read(m.THRESH_BASE + 3, 0x0043)

    sc.step("a frame running when rst_n rises")
    sc.emit(OP_SPI_ACROSS_RESET, (m.IRQ_ENABLE << 32) | 0x000F, "write of IRQ_ENABLE across rst_n")
    sc.chip.reset()
    sc.chip.table = [None] * m.QUARTER
    sc.read(m.IRQ_ENABLE, 0)
    sc.write(m.IRQ_ENABLE, 0x0003)
    sc.read(m.IRQ_ENABLE, 0x0003)

    sc.step("frames that start 5 ns after rst_n rises, then one at 100 ns")
    sc.rst_n(1000, after=5)
    sc.write(m.IRQ_ENABLE, 0x0008, model=False)
    sc.read(m.IRQ_ENABLE, either=(0x0000, 0x0008))
    sc.read(m.SPP, 0x0400)
    sc.rst_n(1000, after=5)
    sc.read(m.ID, either=(0x0000, m.CHIP_ID))
    sc.read(m.CTRL, 0)
    sc.rst_n(1000, after=100)
    sc.read(m.ID, m.CHIP_ID)
    sc.write(m.IRQ_ENABLE, 0x0003)
    sc.read(m.IRQ_ENABLE, 0x0003)

    sc.step("burst table load and spokes drawn from it")
    sc.poll(m.STATUS, 0x0001, 0x0001)
    sc.write(m.H_BLANK, 16)
    sc.write(m.V_BLANK, 1)
    sc.load_table(fast_cs=True)
    sc.read(m.SINE_ADDR, 0)
    thresholds = [5, 9, 200, 30, 31, 32, 100, 101, 255, 0, 64, 128, 250, 1, 2]
    for k, t in enumerate(thresholds, start=1):
        sc.write(m.THRESH_BASE + k, t)
    sc.write(m.SPP, 0x0300)
    sc.ctrl(BASE_CTRL)
    for a in (100, 101, 103, 2200, 2201, 5000, 5016, 8000):
        sc.spoke(a, beats=2048, gap=3000, preload=False)
    sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.IRQ_STATUS, mask=0x000B)
    sc.irq()

    # The spoke ends with the next header, about 240 ns after that header's
    # record is taken from the queue, and the step rule follows about 100 ns
    # later. Reads that start 0 to 240 ns after the record is taken thus see
    # the count step after the copy at the first spi_sck edge and before the
    # read data is loaded.
    sc.step("STEP_COUNT read while a spoke takes the step rule")
    sc.write(m.IRQ_ENABLE, m.IRQ_STEP)
    for index, offset in enumerate((0, 60, 120, 180, 240)):
        sc.write(m.IRQ_STATUS, m.IRQ_STEP)
        sc.spoke(4096 * (index % 2), beats=20, gap=10, preload=False)
        sc.terminate(gap=10)
        sc.emit(OP_COUNTER_VIEW, (m.STEP_COUNT << 32) | (offset << 16) | sc.chip.step_count,
                f"STEP_COUNT reads {sc.chip.step_count - 1} or {sc.chip.step_count} as irq tells, from {offset} ns")
        sc.wait_idle()

    # Each sample of the two spokes shows as its own pixels at this SPP and
    # step, and the write moves every level but that of 255 by one.
    sc.step("threshold write between the last sample of one spoke and the first of the next")
    sc.write(m.MAX_STEP, 0x00FF)
    sc.write(m.SPP, 0x0010)
    sc.write(m.THRESH_BASE + 1, 0x00FF)
    sc.spoke(900, beats=12, gap=10, preload=False)
    sc.terminate(gap=10)
    sc.wait_idle()
    before = copy.deepcopy(sc.chip)
    sc.vid_hold(True)
    _, seed_old = sc.spoke(1155, beats=12, preload=False)
    _, seed_new = sc.spoke(1410, beats=12, preload=False, fate="deferred")
    sc.write_in_spoke(m.THRESH_BASE + 1, 0x0000)
    after = copy.deepcopy(sc.chip)
    sc.apply_deferred()
    sc.terminate(gap=10)
    sc.wait_idle()
    old_levels = [before.level(v) for v in m.spoke_samples(seed_old, 12)]
    new_levels = [after.level(v) for v in m.spoke_samples(seed_new, 12)]
    for spoke, index in ((0, 9), (0, 10), (0, 11), (1, 0), (1, 1), (1, 2)):
        levels = [list(old_levels), list(new_levels)]
        samples = m.spoke_samples((seed_old, seed_new)[spoke], 12)
        levels[spoke][index] = (after if spoke == 0 else before).level(samples[index])
        frame = copy.deepcopy(before)
        frame.draw(1155, levels[0])
        frame.draw(1410, levels[1])
        assert (frame.frame != sc.chip.frame).any(), f"spoke {spoke} sample {index} does not show the threshold"
    sc.check_frame()
    sc.finish()


def azimuth():
    sc = Scenario("azimuth", seed=13)
    sc.start(spp=0x0100)
    sc.write(m.IRQ_ENABLE, m.IRQ_STEP)
    sc.step("wrap, repeat, step back, half turn, MAX_STEP")
    sequence = [8190, 8191, 0, 1, 1, 0, 4097, 4113, 4130, 4131, 4131 + 255]
    sequence += [2046, 2047, 2048, 2049, 2050, 4094, 4095, 4096, 4097, 6142, 6143, 6144, 6145, 6146]
    sequence += [8191, 0, 39, 55]
    for a in sequence:
        sc.spoke(a, beats=300, gap=3000)
    sc.terminate(gap=3000)
    sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.DROP_COUNT, 0)
    sc.read(m.IRQ_STATUS, mask=0x000B)
    sc.irq()
    sc.write(m.IRQ_STATUS, m.IRQ_STEP)
    sc.irq()

    sc.step("drawing off: a wide fan is finished, later spokes are discarded")
    sc.spoke(984, beats=300, gap=3000)
    sc.spoke(1000, beats=2048, gap=3000)
    sc.vid_wait()
    sc.delay(1000)
    sc.ctrl(0)
    sc.read(m.STATUS, 0x0000, mask=0x0002)
    sc.poll(m.STATUS, 0x0002, 0x0002)
    for a in (1001, 1002, 1200, 6000, 1201):
        sc.spoke(a, beats=300, gap=300, preload=False)
    sc.terminate(gap=300)
    sc.vid_wait()
    sc.delay(2000)
    sc.read(m.DROP_COUNT, 0)
    sc.read(m.STEP_COUNT)
    sc.read(m.STATUS, 0x0002, mask=0x0002)
    sc.ctrl(BASE_CTRL)
    sc.spoke(1003, beats=300, gap=300)
    sc.spoke(1004, beats=300, gap=3000)
    sc.terminate(gap=3000)
    sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.DROP_COUNT, 0)

    sc.step("table entries that put pixel centres one unit outside the fan and on its edge")
    sc.spoke(900, beats=300, gap=3000)
    sc.load_entries([1022, 1023])
    sc.write(m.SINE_ADDR, 1024)
    sc.write(m.SINE_DATA, sc.standard_table[1023] + 1)
    # sample 0 must reach the top threshold, so that the pixel would show if drawn
    bright = [seed for seed in range(1, 1 << 16) if m.sample_value(0, seed) >= 240]
    for index, a in enumerate((1023, 3071, 5119, 7167)):
        sc.spoke(a, beats=300, seed=bright[index], gap=3000, preload=False)
    sc.terminate(gap=3000)
    sc.wait_idle()
    # Entries that put pixel centres exactly on the edge of the fan (E_a = 0, covered), one
    # of them at x mod 4 = 2 for every y mod 4 in rows of both lanes.
    edge_cases = ((335, 16675, 63365, 9), (372, 18490, 62866, 8), (419, 20723, 62169, 7),
                  (478, 23525, 61165, 6), (556, 27115, 59653, 6), (661, 31825, 57285, 5),
                  (808, 38090, 53326, 4), (1743, 63735, 15175, 10), (1343, 56195, 33717, 2),
                  (1790, 64260, 12852, 2))
    for a, sine_value, cosine_value, sample in edge_cases:
        bright = next(seed for seed in range(1, 1 << 16) if m.sample_value(sample, seed) >= 240)
        sc.load_entries([a, a - 1])
        sc.write(m.SINE_ADDR, a)
        sc.write(m.SINE_DATA, sine_value)
        sc.write(m.SINE_ADDR, 2047 - a)
        sc.write(m.SINE_DATA, cosine_value)
        sc.spoke(a, beats=300, seed=bright, gap=3000, preload=False)
        sc.terminate(gap=3000)
        sc.wait_idle()
    sc.read(m.STEP_COUNT)

    sc.step("MAX_STEP 255 and 0")
    sc.write(m.MAX_STEP, 0x00FF)
    for a in (7000, 7255, 7256, 7512):
        sc.spoke(a, beats=300, gap=3000)
    sc.write(m.MAX_STEP, 0x0000)
    for a in (1200, 1201, 1202):
        sc.spoke(a, beats=300, gap=3000)
    sc.terminate(gap=3000)
    sc.wait_idle()
    sc.read(m.STEP_COUNT)

    # Entries for p = a - 1 that put one pixel centre (x, y) at E_p = 1, the
    # smallest value that is covered. Every pixel has y mod 4 = 0, the first
    # row of its block, and together they give each x mod 4 in rows of both
    # lanes. No other fan of the run reaches these pixels. The step stays last,
    # because every header that ends a spoke takes a seed, and an earlier step
    # would change the samples of the later spokes.
    sc.step("table entries that put pixel centres one unit inside the fan at its start edge")
    start_cases = ((348, 176, 1122, 49701, 42716), (364, 180, 1255, 53793, 37432),
                   (341, 112, 701, 33544, 56299), (317, 108, 515, 25220, 60487),
                   (446, 136, 1318, 55516, 34825), (358, 200, 1401, 57629, 31204),
                   (391, 148, 1174, 51340, 40731), (327, 164, 865, 40351, 51638))
    for x, y, a, sine_value, cosine_value in start_cases:
        sc.ctrl(0)
        sc.load_entries([a, a - 1])
        sc.write(m.SINE_ADDR, a - 1)
        sc.write(m.SINE_DATA, sine_value)
        sc.write(m.SINE_ADDR, 2048 - a)
        sc.write(m.SINE_DATA, cosine_value)
        sc.ctrl(BASE_CTRL)
        table = sc.chip.table
        x2, y2 = 2 * x - 511, 511 - 2 * y
        assert m.cosine(table, a - 1) * x2 - m.sine(table, a - 1) * y2 == 1
        sample = (sc.chip.regs[m.SPP] * (m.sine(table, a) * x2 + m.cosine(table, a) * y2)) >> 25
        bright = next(seed for seed in range(1, 1 << 16) if m.sample_value(sample, seed) >= 240)
        assert sc.chip.frame[y, x] == 0
        sc.spoke(a, beats=300, seed=bright, gap=3000, preload=False)
        sc.terminate(gap=3000)
        sc.wait_idle()
        assert sc.chip.frame[y, x] == 15
    sc.read(m.STEP_COUNT)
    sc.check_frame()
    sc.finish()


def drop():
    sc = Scenario("drop", seed=14)
    sc.start(spp=0x0600)
    sc.write(m.MAX_STEP, 0x00FF)
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP)
    sc.load_entries([2800, 2799, 3000, 2999, 3001, 3002, 3003, 3004])

    sc.step("two spokes dropped while a wide fan reads its half")
    sc.spoke(2800, beats=40, gap=10, preload=False)
    sc.terminate(gap=10)
    sc.wait_idle()
    sc.spoke(3000, beats=2048, gap=10, preload=False)
    sc.spoke(3001, beats=20, preload=False)
    sc.spoke(3002, beats=20, fate="dropped", preload=False)
    sc.spoke(3004, beats=20, fate="dropped", preload=False)
    sc.spoke(3003, beats=20, gap=4000, preload=False)
    sc.terminate(gap=4000)
    sc.wait_idle()
    sc.read(m.DROP_COUNT, 2)
    sc.read(m.IRQ_STATUS, mask=0x0001)
    sc.irq()
    sc.write(m.IRQ_STATUS, m.IRQ_DROP)
    sc.irq()
    sc.read(m.STEP_COUNT)

    sc.step("short spokes over long ones in both halves")
    sc.write(m.SPP, 0x0080)
    sc.spoke(5000, beats=2048, gap=3000, flags=SPOKE_VALID_GAPS)
    sc.spoke(5001, beats=2048, gap=3000, flags=SPOKE_JUNK)
    for beats in (13, 100, 7, 1, 9, 2100, 8, 0, 17):
        sc.spoke(sc.chip.previous + 1, beats=beats, gap=3000, flags=SPOKE_VALID_GAPS | SPOKE_JUNK)
    sc.terminate(gap=3000)
    sc.wait_idle()
    sc.read(m.DROP_COUNT, 2)
    sc.read(m.STEP_COUNT)
    sc.check_frame()

    # The third spoke of each point finds both halves taken, by the wide fan of
    # the first and by the second, and is dropped at its header 0. The drop
    # toggle is cleared by rst_n alone, so a video reset that lands after the
    # spoke's first sample leaves the drop counted once, and one that lands
    # earlier leaves it uncounted. The offsets run from before that header 0
    # to past the drop event in the core.
    sc.step("video reset of 1 us in each cycle of a dropped spoke's drop toggle")
    sc.write(m.SPP, 0x0010)
    sc.write(m.MAX_STEP, 0x00FF)
    sc.load_entries([1499, 1500, 1755, 1756])
    sc.emit(OP_READ, (m.DROP_COUNT << 48) | (0xFFFF << 32) | 0xFFFF, "note DROP_COUNT")
    for offset in range(364, 477, 4):
        sc.spoke(1500, beats=16, gap=100, preload=False)
        sc.terminate(gap=100)
        sc.wait_idle()
        sc.vid_hold(True)
        sc.spoke(1755, beats=16, preload=False)
        sc.spoke(1756, beats=16, preload=False)
        sc.spoke(1757, beats=16, fate="unsure", preload=False)
        sc.ctrl_reset_at(offset, 1000, m.VID_RESET)
        sc.poll(m.STATUS, 0x0006, 0x0006)
        sc.wait_idle()
        sc.emit(OP_SAME, (1 << 32) | (1 << 16) | m.DROP_COUNT, "DROP_COUNT up by 1 or unchanged")

    # rst_n clears the video input and half_ctrl at once, whatever crosses
    # between them. Spokes sent before the clear pass has finished are
    # discarded, so a lost half shows only as a drop.
    sc.step("rst_n of 1 us in each cycle around a spoke handover, then two spokes back to back")
    for index, offset in enumerate(range(-60, 161, 10)):
        sc.vid_hold(True)
        sc.spoke(100 + index, beats=16, fate="lost", preload=False)
        sc.spoke(100 + index, beats=16, fate="lost", preload=False)
        sc.rst_n_at(offset)
        sc.delay(100)
        sc.spoke(100 + index, beats=16, preload=False)
        sc.spoke(100 + index, beats=16, preload=False)
        sc.terminate()
        sc.vid_wait()
        sc.read(m.DROP_COUNT, 0)

    # A spoke that starts before the first grant after rst_n may be ignored,
    # one at 100 ns must be taken, and none may be dropped. The first grant
    # reaches the video input about 60 to 80 ns after rst_n rises.
    sc.step("rst_n rising in each phase of vid_clk, then two spokes from 5 to 100 ns after")
    for after in (5, 40, 60, 100):
        for offset in range(0, 20, 2):
            sc.vid_hold(True)
            sc.spoke(200 + offset, beats=16, fate="lost", preload=False)
            sc.spoke(200 + offset, beats=16, fate="lost", preload=False)
            sc.terminate()
            sc.vid_release(RELEASE_AFTER_RST_N, after)
            sc.rst_n_at(offset, release=True)
            sc.vid_wait()
            sc.read(m.DROP_COUNT, 0)
    sc.finish()


def display():
    sc = Scenario("display", seed=15)
    sc.start(spp=0x0200, display=True)
    sc.write(m.IRQ_ENABLE, m.IRQ_FRAME)
    for a in (600, 601, 602, 3000, 3001, 6000, 6010):
        sc.spoke(a, beats=2048, gap=2000)
    sc.wait_idle()
    sc.chip.irq_status |= m.IRQ_FRAME
    sc.read(m.IRQ_STATUS, mask=m.IRQ_FRAME)
    sc.irq()

    sc.step("decay passes with period 2")
    sc.wait_frame(200)
    sc.write(m.DECAY, 0x0302)
    sc.wait_frame()
    sc.wait_frame()
    sc.emit(OP_WAIT_FRAME, (1 << 32) | 300, "300 lines into the current frame")
    sc.write(m.DECAY, 0x0300)
    sc.chip.decay(1)

    sc.step("narrow fans from host table entries, drawn over and over under scan-out reads")
    # With T[2047] = 43,690 the one-count fan from 4095 to 4096 is as wide as
    # its box allows. For T[0] = 1024 it fills x blocks 62 to 65 near the
    # bottom edge, and each turn of the walk gives two covered blocks in a row
    # to one edge-column bank, which queues behind scan-out reads and decay
    # passes of step 0. For T[0] = 341 the box is x blocks 63 and 64, two of
    # every four steps land in each of its banks, and the queues fill until
    # the lanes stall. Those fans are drawn at level 14 (15 only for a sample
    # of 255), so that a block that changes while the lanes stall shows
    # through the repeats.
    sc.write(m.SINE_ADDR, 2047)
    sc.write(m.SINE_DATA, 43690)
    sc.write(m.SINE_ADDR, 0)
    sc.write(m.SINE_DATA, 1024)
    sc.write(m.DECAY, 0x0001)
    sc.wait_frame()
    for _ in range(16):
        sc.spoke(4096, beats=360, gap=10, preload=False)
    sc.terminate(gap=300)
    sc.wait_idle()
    sc.write(m.DECAY, 0x0000)

    for k in range(1, 16):
        sc.write(m.THRESH_BASE + k, 255 if k == 15 else 0)
    sc.write(m.SINE_ADDR, 0)
    sc.write(m.SINE_DATA, 341)
    for _ in range(16):
        sc.spoke(4096, beats=360, gap=10, preload=False)
    sc.terminate(gap=300)
    sc.wait_idle()

    # The edge vector of azimuth 8190 gets components of 20,000 only, so the
    # fan from 8190 to 2 reaches past the point 384 (S, C) of that edge, 166
    # pixels out, from which a table of sines would take its bounding box.
    sc.step("a fan across north from a short host table edge")
    for index, value in ((1, 20000), (2046, 20000), (2, 5000), (2045, 50000)):
        sc.write(m.SINE_ADDR, index)
        sc.write(m.SINE_DATA, value)
    for a in (8190, 2):
        sc.spoke(a, beats=300, gap=300, preload=False)
        sc.terminate(gap=300)
        sc.wait_idle()
    sc.check_frame()

    sc.step("display off and on, other blanking")
    sc.write(m.CTRL, BASE_CTRL)
    sc.emit(OP_DISP, DISP_STOP, "display stops after the frame")
    sc.write(m.H_BLANK, 37)
    sc.write(m.V_BLANK, 2)
    sc.write(m.CTRL, BASE_CTRL | m.DISP_EN)
    sc.emit(OP_DISP, DISP_START, "frame within a line time")
    sc.emit(OP_WAIT_FRAME, (1 << 32) | 100, "100 lines into the frame")
    sc.finish()


def window():
    sc = Scenario("window", seed=16)
    sc.start(spp=0x07FF)
    sc.step("eight samples a pixel near the axes")
    for a in (2040, 2056, 2057, 6136, 6152, 4090, 4106, 8185, 9):
        sc.spoke(a, beats=2048, gap=300)

    sc.step("smallest SPP and wide steps")
    sc.write(m.SPP, 0x0001)
    for a in (39, 55, 300, 316):
        sc.spoke(a, beats=2048, gap=300)
    sc.write(m.SPP, 0x0155)
    for a in (1500, 1516, 1532, 3500, 3516):
        sc.spoke(a, beats=1111, gap=2000)
    sc.terminate(gap=3000)
    sc.wait_idle()

    sc.step("a short spoke, then a long one whose walk starts at the centre")
    sc.write(m.SPP, 0x0100)
    for a, beats in ((4084, 100), (4100, 100), (4116, 600), (4132, 60), (4148, 100), (4164, 900)):
        sc.spoke(a, beats=beats, gap=300)
    sc.terminate(gap=3000)
    sc.wait_idle()

    sc.step("wide fans in three quadrants at one sample a pixel, so that every sample they reach shows")
    sc.write(m.MAX_STEP, 0x00FF)
    for p, a in ((7000, 7110), (2500, 2620), (5300, 5420)):
        sc.spoke(p, beats=16, gap=1000)
        sc.spoke(a, beats=400, gap=1400)
    sc.terminate(gap=1000)
    sc.wait_idle()

    # In this fan of 133 counts a step waits for the words in window slots 4
    # and 6, and the word of slot 6, fetched earlier, arrives first.
    sc.step("a wide fan whose window words arrive out of slot order")
    sc.write(m.SPP, 0x075A)
    sc.spoke(4521, beats=16, gap=10)
    sc.spoke(4654, beats=1136, gap=1400)
    sc.terminate(gap=300)
    sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.DROP_COUNT, 0)
    sc.check_frame()
    sc.finish()


def resets():
    sc = Scenario("resets", seed=17)
    rnd = sc.random
    sc.start(spp=0x0400, display=True)
    run = BASE_CTRL

    def repeat_pair(a, seed, beats=2048):
        """The same spoke twice: whether the first is drawn or not, the frame ends the same."""
        sc.spoke(a, beats=beats, seed=seed, fate="unsure")
        sc.spoke(a, beats=beats, seed=seed)

    sc.step("video reset in mid-spoke, then both halves")
    s1, _ = sc.spoke(1500)
    s2, _ = sc.spoke(1501, fate="lost")
    sc.vid_at(s2, 400 + rnd.randrange(600))
    sc.ctrl(run | m.VID_RESET)
    sc.ctrl(run)
    sc.vid_wait()
    for a in (1502, 1503, 1504):
        sc.spoke(a)
    sc.wait_idle()
    sc.read(m.DROP_COUNT, 0)

    sc.step("a spoke in the first cycles after a video reset")
    drops = sc.chip.drop_count
    for offset in (0, 1, 2, 3, 5):
        a = 2000 + 10 * offset
        sc.spoke(a - 1)
        sc.wait_idle()
        seed = rnd.randrange(1, 1 << 16)
        sc.vid_hold(True)
        sc.spoke(a, beats=300, seed=seed, fate="unsure")
        sc.ctrl(run | m.VID_RESET)
        sc.ctrl(run)
        sc.vid_hold(False, delay=offset)
        sc.spoke(a, beats=300, seed=seed)
        sc.terminate(gap=3000)
        sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.DROP_COUNT, drops)

    sc.step("header 0 exactly 50 vid_clk cycles after the write that ends a video reset")
    for index in range(3):
        a = 2060 + 10 * index
        sc.spoke(a - 1)
        sc.wait_idle()
        sc.vid_hold(True)
        sc.spoke(a, beats=300)
        sc.ctrl(run | m.VID_RESET)
        sc.ctrl(run)
        sc.vid_release(RELEASE_AFTER_WRITE, 1000)
        sc.terminate(gap=3000)
        sc.wait_idle()
    sc.read(m.STEP_COUNT)
    sc.read(m.DROP_COUNT, drops)

    sc.step("a spoke as soon as vid_idle shows the video reset finished")
    sc.spoke(2099)
    sc.wait_idle()
    sc.ctrl(run | m.VID_RESET)
    sc.vid_hold(True)
    sc.spoke(2100, beats=300)
    sc.ctrl(run)
    sc.poll(m.STATUS, 0x0004, 0x0004)
    sc.vid_hold(False)
    sc.terminate(gap=3000)
    sc.wait_idle()
    sc.emit(OP_SAME, m.DROP_COUNT, "DROP_COUNT unchanged since the last read")

    sc.step("the first spoke after a rasterizer reset takes the step rule")
    sc.emit(OP_READ, (m.STEP_COUNT << 48) | (0xFFFF << 32) | 0xFFFF, "note STEP_COUNT")
    sc.spoke(2998)
    sc.wait_idle()
    sc.ctrl(run | m.RASTER_RESET)
    sc.ctrl(run)
    sc.poll(m.STATUS, 0x0002, 0x0002)
    sc.spoke(2999)
    sc.wait_idle()
    sc.emit(OP_SAME, (2 << 16) | m.STEP_COUNT, "STEP_COUNT up by 2")

    sc.step("rasterizer reset in mid-fan")
    seed = rnd.randrange(1, 1 << 16)
    target, _ = sc.spoke(3000, seed=seed, fate="unsure")
    sc.vid_at(target, 2050)
    sc.delay(rnd.randrange(1000))
    sc.read(m.STATUS, 0x0000, mask=0x0002)
    sc.ctrl(run | m.RASTER_RESET)
    sc.ctrl(run)
    sc.poll(m.STATUS, 0x0002, 0x0002)
    sc.spoke(3000, seed=seed)
    sc.wait_idle()

    sc.step("two spokes wait in the line buffer across a rasterizer reset")
    sc.spoke(3283, beats=300, gap=3000)
    sc.wait_idle()
    seed = rnd.randrange(1, 1 << 16)
    sc.spoke(3299, seed=seed, fate="unsure")
    sc.spoke(3400, beats=20, fate="deferred")
    sc.terminate()
    sc.vid_wait()
    sc.read(m.STATUS, 0x0000, mask=0x0002)
    sc.ctrl(run | m.RASTER_RESET)
    sc.spoke(3401, beats=20, fate="deferred")
    sc.terminate()
    sc.vid_wait()
    sc.delay(1000)
    sc.ctrl(run)
    sc.apply_deferred()
    sc.spoke(3283, beats=300, gap=3000)
    sc.spoke(3299, seed=seed)
    sc.wait_idle()
    sc.read(m.STEP_COUNT, low=0, high=0xFFFF)

    sc.step("resets across the spoke handover")
    for index, offset in enumerate((-3, -1, 0, 1, 2, 4)):
        kind = m.RASTER_RESET if index % 2 == 0 else m.VID_RESET
        a = 3500 + 20 * index
        sc.spoke(a - 1)
        seed = rnd.randrange(1, 1 << 16)
        target, _ = sc.spoke(a, seed=seed, fate="unsure")
        # the write commits about 60 beats after it starts
        sc.vid_at(target, 2050 - 61 + offset)
        sc.ctrl(run | kind)
        sc.ctrl(run)
        sc.poll(m.STATUS, 0x0006, 0x0006)
        sc.spoke(a, seed=seed)
        sc.wait_idle()
    sc.emit(OP_SAME, m.DROP_COUNT, "DROP_COUNT unchanged since the last read")

    # Each point holds two 16-sample spokes at one azimuth, releases them so
    # that the first one's last beat meets a known vid_clk edge, and writes the
    # reset bits offset ns after that edge and clears them 1 us later, the
    # specification's minimum length. The offsets cover every core and video
    # cycle of the handover of the first spoke, the take of the second and
    # the claim by wedge setup. The same spoke is then sent once more, and the
    # next point's pair needs both halves again. At one sample per 16 pixels
    # each one-count fan reaches the frame edge, and whichever of its copies
    # is drawn, the frame ends the same.
    def transfer_sweep(bits, base, offsets, drawing=True, step=1):
        if drawing:
            sc.load_entries(range(base - 2, base + step * len(offsets)))
        sc.spoke(base - 1, beats=16, gap=300, preload=False)
        sc.terminate(gap=300)
        sc.wait_idle()
        for index, offset in enumerate(offsets):
            a = base + step * index
            seed = rnd.randrange(1, 1 << 16)
            sc.vid_hold(True)
            sc.spoke(a, beats=16, seed=seed, fate="unsure", preload=False)
            sc.spoke(a, beats=16, seed=seed, fate="unsure", preload=False)
            sc.ctrl_reset_at(offset, 1000, bits)
            # after a rasterizer reset alone the second spoke is still open
            idle = 0x0006 if bits & m.VID_RESET else 0x0002
            sc.poll(m.STATUS, idle, idle)
            sc.spoke(a, beats=16, seed=seed, preload=False)
            sc.terminate(gap=100)
            sc.wait_idle()
        sc.emit(OP_SAME, m.DROP_COUNT, "DROP_COUNT unchanged since the last read")

    sc.write(m.SPP, 0x0010)
    sc.step("video reset of 1 us in each cycle of a spoke handover")
    sc.emit(OP_READ, (m.DROP_COUNT << 48) | (0xFFFF << 32) | 0xFFFF, "note DROP_COUNT")
    transfer_sweep(m.VID_RESET, 200, range(-100, 151, 5))
    # With drawing off the half of a spoke is freed as soon as it is handed
    # over, so the grant of that half to the video input follows within a few
    # cycles and the sweep also covers every cycle of the grant.
    sc.step("video reset of 1 us in each cycle of the grant after a discarded spoke")
    sc.ctrl(0)
    transfer_sweep(m.VID_RESET, 400, range(0, 241, 8), drawing=False)
    sc.ctrl(BASE_CTRL)
    sc.step("rasterizer reset of 1 us in each cycle of a spoke handover")
    transfer_sweep(m.RASTER_RESET, 6200, range(-80, 221, 6))
    # Just past west the one-count fan of 6146 ends about 1.25 us after its
    # spoke's last beat, so here the reset meets the fan's end and the grant
    # of the half that it frees. The fan takes longer further from the axis,
    # so every point draws the same one.
    sc.step("rasterizer reset of 1 us in each cycle of a fan's end")
    transfer_sweep(m.RASTER_RESET, 6146, range(1090, 1311, 6), step=0)
    sc.step("both control resets of 1 us together around a spoke handover")
    transfer_sweep(m.VID_RESET | m.RASTER_RESET, 6600, range(-60, 181, 40))
    sc.write(m.SPP, 0x0400)

    # The threshold copy in vid_in is cleared by rst_n alone and loads within
    # a few video cycles of a write, so a write can meet a video reset only
    # while the reset is held.
    sc.step("threshold write while a video reset is held")
    sc.ctrl(run | m.VID_RESET)
    sc.write(m.THRESH_BASE + 8, 0x0010)
    sc.ctrl(run)
    sc.poll(m.STATUS, 0x0006, 0x0006)
    sc.spoke(6800, beats=2048, gap=100)
    sc.spoke(6801, beats=2048)
    sc.terminate(gap=100)
    sc.wait_idle()
    sc.write(m.THRESH_BASE + 8, 0x0080)

    sc.step("both control resets together in mid-spoke and mid-fan")
    sc.spoke(4599)
    seed = rnd.randrange(1, 1 << 16)
    sc.spoke(4600, seed=seed, fate="unsure")
    third, _ = sc.spoke(4601, fate="lost")
    sc.vid_at(third, 250 + rnd.randrange(200))
    sc.read(m.STATUS, 0x0000, mask=0x0006)
    sc.ctrl(run | m.VID_RESET | m.RASTER_RESET)
    sc.ctrl(run)
    sc.vid_wait()
    sc.poll(m.STATUS, 0x0006, 0x0006)
    sc.spoke(4600, seed=seed)
    sc.spoke(4601)
    sc.wait_idle()
    sc.read(m.STEP_COUNT, low=0, high=0xFFFF)
    sc.check_frame()

    sc.step("all resets together")
    sc.spoke(7000)
    sc.vid_wait()
    sc.ctrl(run | m.VID_RESET | m.RASTER_RESET)
    sc.rst_n(1000)
    sc.read(m.CTRL, 0)
    sc.poll(m.STATUS, 0x0001, 0x0001)
    sc.write(m.H_BLANK, 16)
    sc.write(m.V_BLANK, 1)
    sc.display_on = True
    sc.ctrl(run)
    sc.poll(m.STATUS, 0x0006, 0x0006)
    for a in (7100, 7101, 7102):
        sc.spoke(a)
    sc.wait_idle()
    sc.read(m.STEP_COUNT, 1)
    sc.read(m.DROP_COUNT, 0)

    sc.step("rst_n in mid-spoke, mid-fan and mid-scan-out, then a frame and a spoke 5 ns after")
    sc.spoke(5500)
    last, _ = sc.spoke(5501, fate="lost")
    sc.vid_at(last, 700 + rnd.randrange(300))
    # Held spokes go out after rst_n, where drawing is off; the model never sees them.
    sc.vid_hold(True)
    sc.spoke(5600, beats=300, fate="lost")
    sc.vid_release(RELEASE_AFTER_RST_N, 5)
    sc.rst_n(1000, abort=True, after=5)
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP, model=False)
    for a in (5601, 5602, 5603):
        sc.spoke(a, beats=300, preload=False)
    sc.terminate()
    sc.vid_wait()
    sc.read(m.IRQ_ENABLE, either=(0, m.IRQ_DROP))
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP)
    sc.delay(1000)
    sc.read(m.DROP_COUNT, 0)
    sc.read(m.IRQ_STATUS, 0, mask=m.IRQ_DROP)
    sc.read(m.STEP_COUNT, 0)
    sc.irq()

    sc.step("rst_n again, then a frame and a spoke 100 ns after it rises")
    sc.vid_hold(True)
    for a in (5700, 5701, 5702):
        sc.spoke(a, beats=300, fate="lost")
    sc.vid_release(RELEASE_AFTER_RST_N, 100)
    sc.rst_n(1000, after=100)
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP | m.IRQ_CLEAR, fast_cs=True)
    sc.read(m.IRQ_ENABLE, m.IRQ_DROP | m.IRQ_CLEAR)
    sc.read(m.SPP, 0x0400)
    sc.read(m.CTRL, 0)

    sc.step("spokes before the clear pass has finished are discarded")
    sc.ctrl(run)
    seed = rnd.randrange(1, 1 << 16)
    for a in (5800, 5801, 5802):
        sc.spoke(a, beats=300, preload=False)
    sc.terminate()
    sc.vid_wait()
    sc.read(m.STATUS, 0x0000, mask=0x0001)
    sc.read(m.DROP_COUNT, 0)
    sc.read(m.STEP_COUNT, 0)
    sc.poll(m.STATUS, 0x0001, 0x0001)
    sc.irq()
    sc.write(m.H_BLANK, 16)
    sc.write(m.V_BLANK, 1)
    sc.load_entries([6000, 5999, 6001])
    sc.display_on = True
    sc.ctrl(run)
    sc.spoke(6000, beats=300, seed=seed, gap=10)
    sc.spoke(6001, beats=300)
    sc.terminate(gap=10)
    sc.wait_idle()
    sc.read(m.STEP_COUNT, 1)
    sc.read(m.DROP_COUNT, 0)
    sc.check_frame()
    sc.finish()


def fans():
    sc = Scenario("fans", seed=18)
    recorded = iter(FAN_CYCLES)
    # rst_n rises on a fixed vid_clk phase, so that every later event, and the
    # scan-out reads that the fans meet, fall on the same core cycles in every run
    sc.rst_n_at(0, release=True)
    sc.poll(m.STATUS, 0x0001, 0x0001)
    sc.write(m.H_BLANK, 16)
    sc.write(m.V_BLANK, 1)
    sc.write(m.MAX_STEP, 0x00FF)
    sc.write(m.IRQ_ENABLE, m.IRQ_STEP)
    sc.ctrl(BASE_CTRL)

    sc.step("fans at eight samples a pixel across north and west, timed by step interrupts")
    sc.write(m.SPP, 0x07FF)
    for p, a in ((8185, 9), (6136, 6152)):
        sc.fan_chain([(p, 16, 0), (a, 2048, 0), (a, 16, 0)], next(recorded, 0))

    # Lines 8k + 4 to 8k + 7 show an odd block row, so scan-out then reads banks
    # 4 to 7 about once in 17 cycles each, while lane 1 walks odd block rows of
    # these fans with a block for each bank every fourth step.
    sc.step("fans across east and west while scan-out reads odd block rows")
    sc.write(m.SPP, 0x0070)
    sc.write(m.CTRL, BASE_CTRL | m.DISP_EN)
    sc.display_on = True
    sc.wait_frame(20)
    for index, (a, w) in enumerate(((2000, 100), (6100, 90), (1990, 120), (6060, 110), (2010, 60), (6120, 40))):
        if index:
            sc.emit(OP_WAIT_FRAME, (1 << 32) | (20 + 8 * index), f"line {20 + 8 * index} of the current frame")
        sc.fan_chain([(a, 16, 0), (a + w, 115, 0), None, (a + w, 16, 60)], next(recorded, 0))

    # With T[0] = 341 and T[2047] = 43,690 the one-count fan from 4095 to 4096
    # covers x = 254 to 257 from y = 320 down, in a box of x blocks 63 and 64.
    # Each lane then sends two of every four steps to each of its two banks,
    # the read-modify-write rate of a bank, and a scan-out read fills the queue
    # to the stall level. The fan to 4110 only spaces the step interrupts.
    sc.step("strips of two block columns under scan-out reads")
    sc.write(m.SPP, 0x0200)
    sc.load_entries([4095, 4096, 4109, 4110])
    sc.write(m.SINE_ADDR, 2047)
    sc.write(m.SINE_DATA, 43690)
    sc.write(m.SINE_ADDR, 0)
    sc.write(m.SINE_DATA, 341)
    for _ in range(16):
        sc.fan_chain([(4096, 360, 0), (4110, 40, 0), None, (4110, 16, 40)], next(recorded, 0), preload=False)
    sc.read(m.DROP_COUNT, 0)
    sc.check_frame()
    sc.finish()


RUNS = {
    "workload": workload,
    "resets": resets,
    "spi": spi,
    "azimuth": azimuth,
    "drop": drop,
    "display": display,
    "window": window,
    "fans": fans,
}


def write_sine_table():
    path = os.path.join(HERE, "sine_table.hex")
    with open(path, "w") as handle:
        handle.write("// sine table T[k], written by tests/cases/gen_cases.py\n")
        for value in m.sine_table():
            handle.write(f"{value:04x}\n")


def main():
    names = sys.argv[1:] or list(RUNS)
    write_sine_table()
    for name in names:
        RUNS[name]()


if __name__ == "__main__":
    main()
