# ============================================================================
# bev_model.py                 Bit-exact reference model of bev_fusion
# ============================================================================

import collections
import random

MASK32 = 0xFFFFFFFF
GRID_COLUMNS = 128
GRID_ROWS = 96
BANKS = 6
MAX_LABELS = 254
DT_MIN = -131072
DT_MAX = 131071

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x42560100

REG_ID = 0x000
REG_CAM_ENABLE = 0x004
REG_STATUS = 0x008
REG_EPOCH_BASE = 0x00C
REG_EPOCH_PERIOD = 0x010
REG_TIMEOUT = 0x014
REG_THRESHOLD = 0x018
REG_EPOCH_INDEX = 0x01C
REG_UPDATES = 0x020
REG_LIFT_LATENCY = 0x024
REG_DROPS = 0x028
REG_DISCARDS = (0x030, 0x034, 0x038, 0x03C)

CAMERA_BASE = 0x100
CAMERA_STRIDE = 0x40
CAL_LATENCY = 0x00
CAL_LINE_PERIOD = 0x04
CAL_LAST_LINE = 0x08
CAL_H = (0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C)

# Homography order H00 H01 H02 H10 H11 H12 H20 H21 H22, column 2 is s20
H_BITS = (16, 16, 20, 16, 16, 20, 16, 16, 20)

OKAY = 0
SLVERR = 2


def camera_register(camera, offset):
    return CAMERA_BASE + CAMERA_STRIDE * camera + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

class Calibration:
    def __init__(self, latency=0, line_period=0x5C80, last_line=359, h=None):
        self.latency = latency
        self.line_period = line_period
        self.last_line = last_line
        self.h = list(h) if h is not None else [0] * 9

    def key(self):
        return (self.latency, self.line_period, self.last_line, tuple(self.h))

    def copy(self):
        return Calibration(self.latency, self.line_period, self.last_line, self.h)


# ----------------------------------------------------------------------------
# Pixel beats
# ----------------------------------------------------------------------------

def pixel_word(cls, conf, fu=0, fv=0):
    return ((cls & 0xF)
            | (conf & 0xFF) << 4
            | (fu & 0x3FF) << 12
            | (fv & 0x3FF) << 22)


def unpack_pixel(word):
    return (word & 0xF,
            (word >> 4) & 0xFF,
            signed(word >> 12, 10),
            signed(word >> 22, 10))


# ----------------------------------------------------------------------------
# Lift path
# ----------------------------------------------------------------------------

def epoch_time(base, period, index):
    return (base + index * period) & MASK32


def align(cal, epoch, ts, u, v, fu, fv):
    line_time = (ts + cal.latency + ((v * cal.line_period) >> 8)) & MASK32
    dt = signed(epoch - line_time, 32)
    dt = max(DT_MIN, min(DT_MAX, dt))
    up = (u << 6) + ((fu * dt) >> 10)
    vp = (v << 6) + ((fv * dt) >> 10)
    return up, vp, dt


def project(cal, up, vp):
    h = cal.h
    x = (h[0] * up + h[1] * vp + (h[2] << 6)) >> 6
    y = (h[3] * up + h[4] * vp + (h[5] << 6)) >> 6
    w = (h[6] * up + h[7] * vp + (h[8] << 6)) >> 6
    return x, y, w


def cordic_divide(dividend, divisor):
    residual = dividend
    quotient = 0
    for step in range(-7, 9):
        if step < 0:
            shifted = divisor << -step
        else:
            shifted = divisor >> step
        if residual >= 0:
            residual -= shifted
            quotient += 1 << (8 - step)
        else:
            residual += shifted
            quotient -= 1 << (8 - step)
    return quotient


def round_quarter(quotient):
    return (quotient + 32) >> 6


def lift(cal, epoch, ts, u, v, word):
    """Return (cx, cy) for a kept pixel, or None for a dropped one."""
    cls, conf, fu, fv = unpack_pixel(word)
    up, vp, _ = align(cal, epoch, ts, u, v, fu, fv)
    x, y, w = project(cal, up, vp)
    if not (fits(x, 22) and fits(y, 22) and fits(w, 22)):
        return None
    if w <= 0:
        return None
    if abs(x) >= w << 8 or abs(y) >= w << 8:
        return None
    cx = round_quarter(cordic_divide(x, w)) >> 2
    cy = round_quarter(cordic_divide(y, w)) >> 2
    if not (0 <= cx < GRID_COLUMNS and 0 <= cy < GRID_ROWS):
        return None
    return cx, cy


# ----------------------------------------------------------------------------
# Grid merge
# ----------------------------------------------------------------------------

def merge(cell, cls, conf, camera):
    stored_conf = cell & 0xFF
    stored_cls = (cell >> 8) & 0xF
    mask = (cell >> 12) | (1 << camera)
    if conf > stored_conf or (conf == stored_conf and cls > stored_cls):
        stored_conf = conf
        stored_cls = cls
    return stored_conf | stored_cls << 8 | (mask & 0xF) << 12


def bank_address(cx, cy):
    return cy % BANKS, (cy // BANKS) * 32 + cx // 4, cx % 4


# ----------------------------------------------------------------------------
# Labeling
# ----------------------------------------------------------------------------

def label(grid, threshold):
    """Scan a grid (list of rows of 16-bit cells).

    Returns (objects, overflow, events). Each object is a dict in the
    order of its first cell in raster order.
    """
    def occupied(cell):
        conf = cell & 0xFF
        return conf != 0 and conf >= threshold

    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        ra = find(a)
        rb = find(b)
        if ra != rb:
            if ra < rb:
                parent[rb] = ra
            else:
                parent[ra] = rb

    events = 0
    event_of = {}
    for cy in range(GRID_ROWS):
        for cx in range(GRID_COLUMNS):
            cell = grid[cy][cx]
            if not occupied(cell):
                continue
            cls = (cell >> 8) & 0xF
            index = cy * GRID_COLUMNS + cx
            parent[index] = index
            linked = False
            for dx, dy in ((-1, 0), (-1, -1), (0, -1), (1, -1)):
                nx = cx + dx
                ny = cy + dy
                if 0 <= nx < GRID_COLUMNS and 0 <= ny:
                    other = grid[ny][nx]
                    if occupied(other) and ((other >> 8) & 0xF) == cls:
                        union(index, ny * GRID_COLUMNS + nx)
                        linked = True
            if not linked:
                events += 1
                event_of[index] = events

    components = {}
    for index in sorted(parent):
        root = find(index)
        cx = index % GRID_COLUMNS
        cy = index // GRID_COLUMNS
        cell = grid[cy][cx]
        item = components.get(root)
        if item is None:
            item = {"first": index, "x_min": cx, "x_max": cx, "y_min": cy,
                    "y_max": cy, "area": 0, "peak": 0,
                    "cls": (cell >> 8) & 0xF, "mask": 0, "absorbed": False}
            components[root] = item
        item["x_min"] = min(item["x_min"], cx)
        item["x_max"] = max(item["x_max"], cx)
        item["y_min"] = min(item["y_min"], cy)
        item["y_max"] = max(item["y_max"], cy)
        item["area"] += 1
        item["peak"] = max(item["peak"], cell & 0xFF)
        item["mask"] |= cell >> 12
        if event_of.get(index, 0) > MAX_LABELS:
            item["absorbed"] = True

    ordered = sorted(components.values(), key=lambda item: item["first"])
    sent = [item for item in ordered if not item["absorbed"]]
    overflow = len(sent) != len(ordered)
    return sent, overflow, events


def header_record(time, count, overflow, timeout, discard):
    return ((time & MASK32)
            | (count & 0xFF) << 32
            | int(overflow) << 40
            | int(timeout) << 41
            | int(discard) << 42
            | 1 << 63)


def object_record(item):
    return (item["x_min"]
            | item["x_max"] << 7
            | item["y_min"] << 14
            | item["y_max"] << 21
            | item["area"] << 28
            | item["peak"] << 42
            | item["cls"] << 50
            | item["mask"] << 54)


def describe(record):
    if record >> 63:
        flags = [name for bit, name in ((40, "overflow"), (41, "timeout"), (42, "discard"))
                 if (record >> bit) & 1]
        return "header time %08x count %d %s" % (record & MASK32, (record >> 32) & 0xFF,
                                                 " ".join(flags))
    return ("object x %d-%d y %d-%d area %d peak %d class %d mask %x"
            % (record & 0x7F, (record >> 7) & 0x7F, (record >> 14) & 0x7F,
               (record >> 21) & 0x7F, (record >> 28) & 0x3FFF, (record >> 42) & 0xFF,
               (record >> 50) & 0xF, (record >> 54) & 0xF))


def epoch_records(grid, threshold, time, timeout, discard):
    objects, overflow, _ = label(grid, threshold)
    records = [header_record(time, len(objects), overflow, timeout, discard)]
    records += [object_record(item) for item in objects]
    return records


def empty_grid():
    return [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class Registers:
    def __init__(self):
        self.cam_enable = 0
        self.epoch_base = 0
        self.epoch_period = 33333
        self.timeout = 0
        self.threshold = 1
        self.cal = [Calibration() for _ in range(4)]

    def decode_camera(self, address):
        if CAMERA_BASE <= address < CAMERA_BASE + 4 * CAMERA_STRIDE:
            camera = (address - CAMERA_BASE) // CAMERA_STRIDE
            offset = (address - CAMERA_BASE) % CAMERA_STRIDE
            if offset in (CAL_LATENCY, CAL_LINE_PERIOD, CAL_LAST_LINE) or offset in CAL_H:
                return camera, offset
        return None

    def write_allowed(self, address):
        if address == REG_CAM_ENABLE:
            return True
        if address in (REG_EPOCH_BASE, REG_EPOCH_PERIOD, REG_TIMEOUT, REG_THRESHOLD):
            return self.cam_enable == 0
        decoded = self.decode_camera(address)
        if decoded is not None:
            return not (self.cam_enable >> decoded[0]) & 1
        return False

    def store(self, address, data):
        data &= MASK32
        if address == REG_CAM_ENABLE:
            self.cam_enable = data & 0xF
        elif address == REG_EPOCH_BASE:
            self.epoch_base = data
        elif address == REG_EPOCH_PERIOD:
            self.epoch_period = data
        elif address == REG_TIMEOUT:
            self.timeout = data & 0xFFFFFF
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFF
        else:
            camera, offset = self.decode_camera(address)
            cal = self.cal[camera]
            if offset == CAL_LATENCY:
                cal.latency = signed(data, 20)
            elif offset == CAL_LINE_PERIOD:
                cal.line_period = data & 0xFFFF
            elif offset == CAL_LAST_LINE:
                cal.last_line = data & 0x1FF
            else:
                index = CAL_H.index(offset)
                cal.h[index] = signed(data, H_BITS[index])

    def read_static(self, address):
        """Value of a register that holds no counter, or None."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CAM_ENABLE:
            return self.cam_enable
        if address == REG_EPOCH_BASE:
            return self.epoch_base
        if address == REG_EPOCH_PERIOD:
            return self.epoch_period
        if address == REG_TIMEOUT:
            return self.timeout
        if address == REG_THRESHOLD:
            return self.threshold
        decoded = self.decode_camera(address)
        if decoded is None:
            return None
        camera, offset = decoded
        cal = self.cal[camera]
        if offset == CAL_LATENCY:
            return cal.latency & MASK32
        if offset == CAL_LINE_PERIOD:
            return cal.line_period
        if offset == CAL_LAST_LINE:
            return cal.last_line
        return cal.h[CAL_H.index(offset)] & MASK32


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

CMD_WRITE = 0x1
CMD_BEAT = 0x2
CMD_WAIT = 0x3
CMD_DRAIN = 0x4
CMD_RECORDS = 0x5
CMD_READ = 0x6
CMD_END = 0xF


class Command:
    """One stimulus command. Fields left as None are filled by the model.

    A records wait names the epoch whose records it waits for, and the
    model turns that into a record count.
    """

    def __init__(self, kind, address=0, data=0, response=None, camera=0,
                 tuser=0, tlast=0, cycles=0, epoch=None):
        self.kind = kind
        self.address = address
        self.data = data
        self.response = response
        self.camera = camera
        self.tuser = tuser
        self.tlast = tlast
        self.cycles = cycles
        self.epoch = epoch

    def encode(self):
        if self.kind == CMD_WRITE:
            return (CMD_WRITE << 60 | self.response << 44
                    | (self.address & 0xFFF) << 32 | (self.data & MASK32))
        if self.kind == CMD_BEAT:
            return (CMD_BEAT << 60 | self.camera << 56 | self.tuser << 49
                    | self.tlast << 48 | (self.data & MASK32))
        if self.kind == CMD_WAIT:
            return CMD_WAIT << 60 | self.cycles
        if self.kind == CMD_DRAIN:
            return CMD_DRAIN << 60
        if self.kind == CMD_RECORDS:
            return CMD_RECORDS << 60 | self.cycles
        if self.kind == CMD_READ:
            return (CMD_READ << 60 | self.response << 44
                    | (self.address & 0xFFF) << 32 | (self.data & MASK32))
        return CMD_END << 60


# ----------------------------------------------------------------------------
# Timed run
# ----------------------------------------------------------------------------

class Timing:
    """Cycle figures of one run. Outcomes must not depend on them."""

    def __init__(self, depth=8, latency=17, lane_stall=0.0, driver_stall=0.0,
                 parse_per_cycle=None, write_cycles=10, read_cycles=10,
                 scan_cycles=12400, record_cycles=1, clear_cycles=520,
                 seed=1):
        self.depth = depth
        self.latency = latency
        self.lane_stall = lane_stall
        self.driver_stall = driver_stall
        self.parse_per_cycle = parse_per_cycle
        self.write_cycles = write_cycles
        self.read_cycles = read_cycles
        self.scan_cycles = scan_cycles
        self.record_cycles = record_cycles
        self.clear_cycles = clear_cycles
        self.seed = seed


TIMINGS = (
    Timing(),
    Timing(depth=4, latency=24, lane_stall=0.5, driver_stall=0.3,
           parse_per_cycle=1, write_cycles=31, read_cycles=23,
           scan_cycles=14100, record_cycles=3, seed=7),
    Timing(depth=12, latency=19, lane_stall=0.2, driver_stall=0.1,
           write_cycles=7, read_cycles=5, scan_cycles=12300,
           record_cycles=2, seed=11),
)


class CameraState:
    def __init__(self):
        self.driver = collections.deque()
        self.buffer = collections.deque()
        self.framing = False
        self.line = 0
        self.active = False
        self.mode = "idle"
        self.has_frame = False
        self.mark_done = False
        self.ts = 0
        self.u = 0
        self.v = 0
        self.in_flight = 0


class Run:
    """Executes a command list against the block's rules.

    The run is timed loosely, one loop pass a core cycle, only so that
    epochs close in a defined order. Every figure that the testbench
    compares comes from the rules of the specification.
    """

    def __init__(self, commands, timing=TIMINGS[0], max_cycles=3_000_000):
        self.commands = commands
        self.timing = timing
        self.max_cycles = max_cycles
        self.random = random.Random(timing.seed)
        self.regs = Registers()
        self.cameras = [CameraState() for _ in range(4)]
        self.grid = empty_grid()
        self.pipe = collections.deque()
        self.updates = 0
        self.drops = 0
        self.discards = [0, 0, 0, 0]
        self.epoch = 0
        self.phase = "open"
        self.first_finished = None
        self.epoch_discard = False
        self.close_timeout = False
        self.close_discard = False
        self.close_time = 0
        self.scan_end = 0
        self.scan_records = []
        self.pending_records = collections.deque()
        self.records = []
        self.epoch_record_end = []
        self.round_robin = 0
        self.cycle = 0
        self.lift_cache = {}
        self.results = []

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def enabled(self, camera):
        return (self.regs.cam_enable >> camera) & 1

    def epoch_now(self):
        return epoch_time(self.regs.epoch_base, self.regs.epoch_period, self.epoch)

    def classify(self, ts):
        period = self.regs.epoch_period
        half = signed(period, 32) >> 1
        d = signed(ts - self.epoch_now(), 32)
        if d < -half:
            return "late"
        if d < period - half:
            return "current"
        return "later"

    def head_is_later(self, camera):
        state = self.cameras[camera]
        if not state.buffer:
            return False
        tuser, _, data = state.buffer[0]
        return tuser and self.classify(data) == "later"

    def frame_open(self, camera):
        state = self.cameras[camera]
        if state.mode != "frame":
            return False
        return not (state.buffer and state.buffer[0][0])

    def count_discard(self, camera):
        self.discards[camera] = min(self.discards[camera] + 1, 0xFFFF)
        self.epoch_discard = True

    def label_idle(self):
        return self.phase != "scan" and not self.pending_records

    # ------------------------------------------------------------------
    # Camera port
    # ------------------------------------------------------------------

    def accept(self, camera):
        state = self.cameras[camera]
        if not state.driver or self.cycle < self.timing.clear_cycles:
            return
        if len(state.buffer) >= self.timing.depth:
            return
        if self.timing.driver_stall and self.random.random() < self.timing.driver_stall:
            return
        tuser, tlast, data = state.driver.popleft()
        if not self.enabled(camera):
            state.framing = False
            return
        last_line = self.regs.cal[camera].last_line
        if tuser:
            state.buffer.append((tuser, tlast, data))
            state.framing = True
            state.line = 0
        elif state.framing:
            state.buffer.append((tuser, tlast, data))
            if tlast:
                if state.line == last_line:
                    state.framing = False
                state.line += 1

    # ------------------------------------------------------------------
    # Lane
    # ------------------------------------------------------------------

    def actionable(self, camera):
        state = self.cameras[camera]
        if not state.buffer:
            return False
        if state.buffer[0][0] and self.enabled(camera):
            return self.classify(state.buffer[0][2]) != "later"
        return True

    def lane_step(self):
        if self.timing.lane_stall and self.random.random() < self.timing.lane_stall:
            return
        for offset in range(4):
            camera = (self.round_robin + offset) % 4
            if self.actionable(camera):
                self.round_robin = (camera + 1) % 4
                self.serve(camera)
                return

    def serve(self, camera):
        state = self.cameras[camera]
        tuser, tlast, data = state.buffer.popleft()
        if not self.enabled(camera):
            state.mode = "idle"
            return
        if tuser:
            kind = self.classify(data)
            if kind == "current" and not state.has_frame:
                state.mode = "frame"
                state.has_frame = True
                state.ts = data
                state.u = 0
                state.v = 0
            else:
                state.mode = "discard"
                self.count_discard(camera)
            return
        if state.mode != "frame":
            return
        cal = self.regs.cal[camera]
        u = state.u
        v = state.v
        mark = bool(tlast) and v == cal.last_line
        epoch = self.epoch_now()
        key = (camera, cal.key(), epoch, state.ts, u, v, data)
        cell = self.lift_cache.get(key, 0)
        if cell == 0:
            cell = lift(cal, epoch, state.ts, u, v, data)
            self.lift_cache[key] = cell
        self.pipe.append((self.cycle + self.timing.latency, camera, mark, cell, data))
        state.in_flight += 1
        if tlast:
            state.u = 0
            state.v = v + 1
        else:
            state.u = min(u + 1, 1023)
        if mark:
            state.mode = "ended"

    def retire(self):
        while self.pipe and self.pipe[0][0] <= self.cycle:
            _, camera, mark, cell, data = self.pipe.popleft()
            self.cameras[camera].in_flight -= 1
            if cell is None:
                self.drops = min(self.drops + 1, 0xFFFF)
            else:
                cx, cy = cell
                cls, conf, _, _ = unpack_pixel(data)
                self.grid[cy][cx] = merge(self.grid[cy][cx], cls, conf, camera)
                self.updates = (self.updates + 1) & MASK32
            if mark:
                self.cameras[camera].mark_done = True

    # ------------------------------------------------------------------
    # Epoch control
    # ------------------------------------------------------------------

    def close_check(self):
        active = [c for c in range(4) if self.cameras[c].active]
        if not active:
            return
        finished = [c for c in active
                    if self.cameras[c].mark_done or self.head_is_later(c)]
        if finished and self.first_finished is None:
            self.first_finished = self.cycle
        if len(finished) == len(active):
            self.close(False)
            return
        timeout = self.regs.timeout
        if timeout and self.first_finished is not None:
            if self.cycle - self.first_finished >= timeout:
                for camera in range(4):
                    if self.frame_open(camera):
                        self.cameras[camera].mode = "discard"
                        self.count_discard(camera)
                self.close(True)

    def close(self, timed_out):
        self.phase = "closing"
        self.close_time = self.epoch_now()
        self.close_timeout = timed_out
        self.close_discard = self.epoch_discard

    def scan_step(self):
        if self.phase == "closing":
            if not self.pipe and not self.pending_records:
                records = epoch_records(self.grid, self.regs.threshold,
                                        self.close_time, self.close_timeout,
                                        self.close_discard)
                self.grid = empty_grid()
                self.scan_end = self.cycle + self.timing.scan_cycles
                self.scan_records = records
                self.phase = "scan"
        elif self.phase == "scan" and self.cycle >= self.scan_end:
            for index, record in enumerate(self.scan_records):
                self.pending_records.append(
                    (self.cycle + (index + 1) * self.timing.record_cycles, record))
            self.epoch_record_end.append(len(self.records) + len(self.scan_records))
            self.epoch += 1
            self.phase = "open"
            self.first_finished = None
            self.epoch_discard = False
            for state in self.cameras:
                state.has_frame = False
                state.mark_done = False

    def emit(self):
        while self.pending_records and self.pending_records[0][0] <= self.cycle:
            self.records.append(self.pending_records.popleft()[1])

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def read_register(self, address):
        value = self.regs.read_static(address)
        if value is not None:
            return value, OKAY
        if address == REG_EPOCH_INDEX:
            return self.epoch & MASK32, OKAY
        if address == REG_UPDATES:
            return self.updates, OKAY
        if address == REG_DROPS:
            return self.drops, OKAY
        if address in REG_DISCARDS:
            return self.discards[REG_DISCARDS.index(address)], OKAY
        if address in (REG_STATUS, REG_LIFT_LATENCY):
            raise ModelError("register 0x%03x depends on cycle timing" % address)
        return 0, SLVERR

    def write_ready(self, address):
        decoded = self.regs.decode_camera(address)
        if decoded is not None and self.regs.write_allowed(address):
            return self.cameras[decoded[0]].in_flight == 0
        if address in (REG_EPOCH_BASE, REG_EPOCH_PERIOD, REG_TIMEOUT, REG_THRESHOLD):
            return not self.pipe and self.label_idle() and self.phase == "open"
        return True

    def write_register(self, address, data):
        if not self.regs.write_allowed(address):
            return SLVERR
        before = self.regs.cam_enable
        self.regs.store(address, data)
        if address == REG_CAM_ENABLE:
            for camera in range(4):
                if (before >> camera) & 1 and not self.enabled(camera):
                    if self.frame_open(camera):
                        self.count_discard(camera)
                    state = self.cameras[camera]
                    state.active = False
                    state.mode = "idle"
        return OKAY

    # ------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------

    def hardware_cycle(self):
        for camera in range(4):
            self.accept(camera)
        self.retire()
        for camera in range(4):
            state = self.cameras[camera]
            if self.enabled(camera) and state.buffer and state.buffer[0][0]:
                state.active = True
        if self.phase == "open":
            self.lane_step()
            self.close_check()
        self.scan_step()
        self.emit()
        self.cycle += 1

    def run(self):
        pointer = 0
        busy_until = None
        waiting = None
        while True:
            if self.cycle > self.max_cycles:
                raise ModelError("run did not finish: command %d" % pointer)
            parsed = 0
            while pointer < len(self.commands):
                command = self.commands[pointer]
                kind = command.kind
                if kind == CMD_BEAT:
                    limit = self.timing.parse_per_cycle
                    if limit is not None and parsed >= limit:
                        break
                    self.cameras[command.camera].driver.append(
                        (command.tuser, command.tlast, command.data))
                    parsed += 1
                    pointer += 1
                    continue
                if kind == CMD_END:
                    return self.records
                if waiting is None:
                    waiting = self.cycle
                if kind == CMD_WRITE:
                    if self.cycle - waiting < self.timing.write_cycles:
                        break
                    if not self.write_ready(command.address):
                        break
                    response = self.write_register(command.address, command.data)
                    self.results.append(("write", pointer, response))
                elif kind == CMD_READ:
                    if self.cycle - waiting < self.timing.read_cycles:
                        break
                    value, response = self.read_register(command.address)
                    self.results.append(("read", pointer, value, response))
                elif kind == CMD_WAIT:
                    if self.cycle - waiting < command.cycles:
                        break
                elif kind == CMD_DRAIN:
                    if any(state.driver for state in self.cameras):
                        break
                elif kind == CMD_RECORDS:
                    if len(self.epoch_record_end) <= command.epoch:
                        break
                    target = self.epoch_record_end[command.epoch]
                    if len(self.records) < target:
                        break
                    self.results.append(("records", pointer, target))
                else:
                    raise ModelError("unknown command %x" % kind)
                waiting = None
                pointer += 1
            else:
                raise ModelError("command list has no end")
            self.hardware_cycle()


def resolve(commands, check_timings=True):
    """Run a case, fill in the expected values and return its records.

    The case is run under every timing in TIMINGS and must give the same
    records, reads and responses under each, so that its outcome cannot
    depend on the cycle timing of the block or of the testbench.
    """
    outcomes = []
    timings = TIMINGS if check_timings else TIMINGS[:1]
    for timing in timings:
        run = Run(commands, timing)
        records = run.run()
        outcomes.append((records, run.results, run))
    reference_records, reference_results, reference_run = outcomes[0]
    for index, (records, results, _) in enumerate(outcomes[1:], 1):
        if records != reference_records:
            raise ModelError("records differ under timing %d" % index)
        if results != reference_results:
            for a, b in zip(reference_results, results):
                if a != b:
                    raise ModelError("timing %d: %r against %r" % (index, b, a))
            raise ModelError("results differ under timing %d" % index)
    for result in reference_results:
        command = commands[result[1]]
        if result[0] == "write":
            if command.response is not None and command.response != result[2]:
                raise ModelError("write 0x%03x: intended response %d, rule gives %d"
                                 % (command.address, command.response, result[2]))
            command.response = result[2]
        elif result[0] == "read":
            command.data = result[2]
            command.response = result[3]
        else:
            command.cycles = result[2]
    return reference_records, reference_run
