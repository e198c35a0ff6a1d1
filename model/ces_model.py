import collections

CONFIG_LABEL = 0xFFFFF
MASK32 = 0xFFFFFFFF
CORE_PERIOD_PS = 8500
CORE_FIRST_EDGE_PS = 4250
REF_PERIOD_PS = 51440

ANSWER_DELAY = 5           # request accept edge to answer flop
READ_DELAY = 2             # request accept edge to jitter-buffer read
EVENT_DELAY = 4            # request accept edge to PI stage P0
HEADER_DELAY = 2           # SEQ beat to header check
OFFER_DELAY = 3            # beat to write offer
DONE_DELAY = 10            # last beat to done check
COMMAND_DELAY = 8          # command beat to register update
RESPONSE_LATENCY = 32      # response complete to its first beat, at the latest
TEMPLATE_WAIT = 32         # a template command's execution after its E or the previous one
WRITE_DELAY = 2            # framer byte edge to the payload write queue
WRITE_GAP = 2              # payload writes wait at most one cycle for a read
FIRST_BEAT_DELAY = 7       # payload write to the data packet's first beat, at the latest
FIFO_DEPTH = 4
READY_LIMIT = 3            # FIFO entries after an edge that clear s_axis_tready

DISABLED, ACQUIRE, FILL, PLAY = range(4)

COUNTER_NAMES = ("good", "late", "dup", "window", "length", "gap", "overrun")


class Unspecified(Exception):
    """The stimulus reached a case whose outcome the specification leaves open."""


# HELPERS

def gray(value):
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def slot_size(length):
    return 4 * ((length + 4 + 3) // 4)


def be32(data, offset):
    return int.from_bytes(bytes(data[offset:offset + 4]), "big")


class Sizes:
    def __init__(self, paths):
        if not 12 <= paths <= 24:
            raise ValueError("PATHS must be 12 to 24")
        self.paths = paths
        self.depth_words = 4096 // paths
        self.half_words = 512 // (2 * paths)
        self.stride = 256 // paths
        self.max_payload = 8 * self.half_words
        self.max_template = min(4 * self.stride, 62)


class Stim:
    FIELDS = (
        ("core_rst_n", 62, 1), ("ref_rst_n", 61, 1), ("scan_en", 60, 1),
        ("test_mode", 59, 1), ("m_tready", 58, 1), ("tx_req", 57, 1),
        ("tx_path", 52, 5), ("rx_valid", 51, 1), ("rx_path", 46, 5),
        ("rx_data", 38, 8), ("s_tvalid", 37, 1), ("s_tlast", 36, 1),
        ("s_tkeep", 32, 4), ("s_tdata", 0, 32),
    )

    def __init__(self, **values):
        self.core_rst_n = 1
        self.ref_rst_n = 1
        self.scan_en = 0
        self.test_mode = 0
        self.m_tready = 1
        self.tx_req = 0
        self.tx_path = 0
        self.rx_valid = 0
        self.rx_path = 0
        self.rx_data = 0
        self.s_tvalid = 0
        self.s_tlast = 0
        self.s_tkeep = 0
        self.s_tdata = 0
        for name, value in values.items():
            setattr(self, name, value)

    def word(self):
        value = 0
        for name, shift, width in self.FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << shift
        return value


# CONFIGURATION STATE

class PathConfig:
    def __init__(self, sizes):
        self.rx_enable = 0
        self.tx_enable = 0
        self.rx_label = 0
        self.rx_len = 128
        # the reset slot count is cut to what fits at 128-byte payloads
        self.rx_slots = min(15, 8 * sizes.depth_words // 132)
        self.rx_fill = 4
        self.lops_set = 3
        self.lops_clear = 3
        self.fnom = 0
        self.tx_len = min(128, sizes.max_payload)
        self.tmpl_len = 34
        self.tx_seq = 0


class Record:
    def __init__(self):
        self.state = DISABLED
        self.enabled = False
        self.exp_seq = 0
        self.head = 0
        self.byte_off = 0
        self.gap = False
        self.valid = 0
        self.gap_count = 0
        self.packet_count = 0
        self.lops = False
        self.newoff = False
        self.tag_word = None
        self.tag_snap = None
        self.epoch = 0
        self.last_l = 0
        self.last_r = 0


# PLAYOUT READS AND ANSWERS

class Snap:
    def __init__(self, word):
        self.word = word
        self.data = None

    def take(self, memory):
        self.data = list(memory.get(self.word, [None] * 8))

    def byte(self, lane):
        if self.data is None or self.data[lane] is None:
            raise Unspecified("playout answer from an unwritten jitter-buffer byte")
        return self.data[lane]


class Answer:
    def __init__(self, snap=None, lane=0):
        self.snap = snap
        self.lane = lane

    def value(self):
        return 0xFF if self.snap is None else self.snap.byte(self.lane)


class Event:
    def __init__(self, path, local, snap, lane, newoff, edge):
        self.path = path
        self.local = local
        self.snap = snap
        self.lane = lane
        self.newoff = newoff
        self.edge = edge
        self.remote = None
        self.outcome = None
        self.held = False


# INGRESS FRAMES

class Frame:
    def __init__(self, edge):
        self.first_edge = edge
        self.data = []
        self.edges = []
        self.ended = False
        self.last_edge = None
        self.kind = None
        self.label = None
        self.header_end = None
        self.seq_scheduled = False
        self.passed = False
        self.path = None
        self.slot = None
        self.epoch = None
        self.words = None
        self.unfinished = 0
        self.last_commit = 0
        self.offers_final = False
        self.commands = 0
        self.executed = 0
        self.command_edges = []
        self.template_edges = []
        self.closed = False
        self.response = None


class Command:
    def __init__(self, frame, word0, word1):
        self.frame = frame
        self.word0 = word0
        self.word1 = word1


# EGRESS PACKETS

class DataPacket:
    stream = 0

    def __init__(self, path, seq, timestamp, template, payload, ready, due=None):
        self.path = path
        self.seq = seq
        self.timestamp = timestamp
        self.template = template
        self.payload = payload
        self.ready = ready
        self.due = due
        self.sent = {}
        self.freed = {}
        # The beat that carries the first byte of the last payload word, whose read frees
        # the half: at the transfer of beat r - 3 at the latest, and no earlier than two
        # edges after the transfer of beat r - 5.
        last_read = (len(template) + 8 + 8 * ((len(payload) - 1) // 8)) // 4
        self.free_after = {"fast": (last_read - 4, 2), "slow": (last_read - 2, 0)}

    def wire(self):
        t = self.template
        h = len(t) - 8
        s = [self.seq >> 8, self.seq & 0xFF]
        ts = list(self.timestamp.to_bytes(4, "big"))
        return t[:h] + t[h:h + 2] + s + t[h + 2:h + 4] + s + ts + t[h + 4:h + 8] + self.payload


class ResponsePacket:
    stream = 1

    def __init__(self, header):
        self.header = header
        self.words = []
        self.ready = None
        self.due = None
        self.beats = 0
        self.sent = {}

    def wire(self):
        data = list(self.header)
        for word0, word1 in self.words:
            data += list(word0.to_bytes(4, "big")) + list(word1.to_bytes(4, "big"))
        return data


class EgressTimer:
    """Bounds the send time of egress packets, which the model leaves free."""

    def __init__(self, name, idle, strict):
        self.name = name
        self.idle = idle
        self.strict = strict
        self.queue = collections.deque()
        self.current = None
        self.left = 0
        self.total = 0
        self.rest = 0

    def add(self, packet, beats):
        self.queue.append((packet, beats))

    def start(self, packet):
        """First cycle in which the packet's first beat can be valid (fast) or must be (slow)."""
        if packet.ready is None:
            return None
        if self.name == "fast":
            return packet.ready + 1
        if packet.due is not None:
            return packet.due
        return packet.ready + RESPONSE_LATENCY

    def cycle(self, cycle, tready):
        if self.current is None:
            if self.rest:
                self.rest -= 1
                return
            chosen = None
            for index, (packet, beats) in enumerate(self.queue):
                start = self.start(packet)
                if start is not None and start <= cycle:
                    chosen = index
                    break
                if self.strict:
                    break
            if chosen is None:
                return
            self.current, self.total = self.queue[chosen]
            self.left = self.total
            del self.queue[chosen]
        if tready:
            self.left -= 1
            free_after = getattr(self.current, "free_after", None)
            if free_after is not None:
                beats, extra = free_after[self.name]
                if self.total - self.left == beats:
                    self.current.freed[self.name] = cycle + 1 + extra
            if self.left == 0:
                self.current.sent[self.name] = cycle + 1
                self.current = None
                self.rest = self.idle

    def busy(self):
        return self.current is not None or bool(self.queue)


def sent_by(packet, name, edge):
    return packet.sent.get(name) is not None and packet.sent[name] <= edge


# THE BLOCK

class CesModel:
    def __init__(self, paths, ref_phase_ps=1237, anti_windup=False):
        self.sizes = Sizes(paths)
        self.paths = paths
        self.anti_windup = anti_windup
        self.ref_phase = ref_phase_ps
        self.cycle = 0
        self.edge = 0
        self.next_ref = ref_phase_ps
        self.core_rst_n = 0
        self.ref_rst_n = 0
        self.jb = {}
        self.template = [None] * 256
        self.egress = []
        self.events = []
        self.notes = collections.Counter()
        self.max_fifo = 0
        self.timers = (EgressTimer("fast", 0, False), EgressTimer("slow", 1, True))
        self.commands = {}
        self.responses_due = {}
        self.order_windows = []
        self.frame = None
        self._ref_reset()
        self._core_reset()

    # RESETS

    def _ref_reset(self):
        self.ref_sync1 = 0
        self.ref_sync2 = 0
        self.counter = 0
        self.gray_reg = 0
        self.alive1 = 0
        self.alive2 = 0

    def _core_reset(self):
        if self.commands or (self.frame is not None and self.frame.kind == "config") or self.responses_due:
            raise Unspecified("core reset during a configuration packet")
        for timer in self.timers:
            if timer.name == "slow" and timer.busy():
                raise Unspecified("core reset while an egress packet may be in flight")
            timer.queue.clear()
            timer.current = None
            timer.rest = 0
        sizes = self.sizes
        self.core_sync1 = 0
        self.core_sync2 = 0
        self.ready_reg = 0
        self.cfg = [PathConfig(sizes) for _ in range(self.paths)]
        self.kp = 8
        self.ki = 16
        self.lops_hold = 0
        self.emax = 0x00010000
        self.counters = [dict.fromkeys(COUNTER_NAMES, 0) for _ in range(self.paths)]
        self.cnt_parse = 0
        self.cnt_cfgdrop = 0
        self.records = [Record() for _ in range(self.paths)]
        self.changed = {}
        self.sync1 = 0
        self.sync2 = 0
        self.T = 0
        self.good = 0
        self.tb_valid = 0
        self.phase = [0] * self.paths
        self.F = [0] * self.paths
        self.I = [0] * self.paths
        self.offset = [0] * self.paths
        self.offset_valid = [False] * self.paths
        self.p0 = self.p1 = self.p2 = self.p3 = None
        self.rclk = 0
        self.tx_valid = 0
        self.tx_data = 0
        self.request = None
        self.answers = {}
        self.reads = {}
        self.pending_events = {}
        self.fifos = [collections.deque() for _ in range(8)]
        self.offers = {}
        self.header_checks = {}
        self.pending = []
        self.frame = None
        self.commands = {}
        self.last_response = None
        self.assembly = [{"count": 0, "bytes": [], "ts": 0, "discard": False, "queued": []}
                         for _ in range(self.paths)]
        self.write_edge = 0
        self.accepted = False

    # OUTPUTS

    def egress_busy(self, timer=None):
        """A packet may not yet have been sent, or a response is not yet complete or placed."""
        timers = self.timers if timer is None else [t for t in self.timers if t.name == timer]
        return bool(self.commands) or bool(self.responses_due) or any(t.busy() for t in timers)

    @property
    def tready(self):
        return int(bool(self.core_rst_n and self.ready_reg))

    def outputs(self):
        return self.tready, self.tx_valid, self.tx_data, self.rclk

    # CYCLE STEP

    def step(self, stim):
        """Apply stim in the current cycle and advance to the next core edge."""
        fall = CORE_PERIOD_PS * (self.cycle + 1)
        rise = CORE_FIRST_EDGE_PS + CORE_PERIOD_PS * (self.cycle + 1)
        self._ref_until(fall)
        self.core_rst_n = stim.core_rst_n
        self.ref_rst_n = stim.ref_rst_n
        if not self.ref_rst_n:
            self._ref_reset()
        if not self.core_rst_n:
            self._core_reset()
        self._ref_until(rise)
        self._core_edge(stim)
        self.cycle += 1

    def _ref_until(self, time):
        while self.next_ref < time:
            if self.ref_rst_n:
                if self.ref_sync2:
                    self.counter = (self.counter + 1) & MASK32
                    self.gray_reg = gray(self.counter)
                self.ref_sync2 = self.ref_sync1
                self.ref_sync1 = 1
            self.next_ref += REF_PERIOD_PS

    def _core_edge(self, stim):
        self.edge += 1
        self.accepted = False
        if self.core_rst_n:
            if self.core_sync2:
                self._functional(stim, self.edge)
                self.ready_reg = int(all(len(fifo) < READY_LIMIT for fifo in self.fifos))
            self.core_sync2 = self.core_sync1
            self.core_sync1 = 1
        if self.ref_rst_n:
            self.alive2 = self.alive1
            self.alive1 = 1

    def _functional(self, stim, edge):
        # EGRESS BOUNDS
        for timer in self.timers:
            timer.cycle(edge - 1, stim.m_tready)

        # CONFIGURATION READS
        writes = [self._command(command, edge) for command in self.commands.pop(edge, [])]

        # TIMESTAMP UNIT
        s2_binary = gray_to_binary(self.sync2)
        bad = (not self.alive2) or ((s2_binary - self.T) & MASK32) > 1
        next_good = 0 if bad else min(self.good + 1, 3)
        next_valid = int((not bad) and self.good == 3)
        next_sync = (self.gray_reg, self.sync1)
        t_before = self.T

        # NCO
        carries = 0
        for path in range(self.paths):
            total = self.phase[path] + self.F[path]
            carries |= (total >> 32) << path
            self.phase[path] = total & MASK32
        self.rclk = carries

        # PLAYOUT ANSWER
        answer = self.answers.pop(edge, None)
        self.tx_valid = int(answer is not None)
        self.tx_data = answer.value() if answer is not None else 0

        # JITTER-BUFFER READS AND WRITES
        read_banks = set()
        for snap in self.reads.pop(edge, []):
            snap.take(self.jb)
            read_banks.add(snap.word % 8)
        for bank in range(8):
            fifo = self.fifos[bank]
            if fifo and bank not in read_banks:
                word, lanes, frame = fifo.popleft()
                stored = self.jb.setdefault(word, [None] * 8)
                for lane, value in lanes.items():
                    stored[lane] = value
                frame.unfinished -= 1
                frame.last_commit = edge

        # RECOVERY PIPELINE
        self._pi(edge)

        # PLAYOUT REQUEST
        self._request(edge)

        # RECEIVE CHECKS
        for frame in self.header_checks.pop(edge, []):
            self._header_check(frame, edge)
        self._done_checks(edge)
        for bank, word, lanes, frame in self.offers.pop(edge, []):
            self.fifos[bank].append((word, lanes, frame))
            self.max_fifo = max(self.max_fifo, len(self.fifos[bank]))
            if len(self.fifos[bank]) > FIFO_DEPTH:
                raise Unspecified("write queue overflow")

        # ENABLE CHANGES
        for path in range(self.paths):
            self._follow_enable(path, edge)

        # RESPONSE ORDER
        # A response complete at this edge goes ahead of a data packet complete at it.
        for response in self.responses_due.pop(edge, []):
            self.egress.append(response)
            for timer in self.timers:
                timer.add(response, response.beats)

        # PACKETIZER
        self._framer_byte(stim, edge, t_before)

        # INGRESS
        if stim.s_tvalid and self.ready_reg:
            self.accepted = True
            self._ingress_beat(stim, edge)

        # CONFIGURATION WRITES
        for write in writes:
            if write is not None:
                write(edge)

        # PORT REGISTER
        self.request = (stim.tx_path, t_before, edge) if stim.tx_req else None

        # TIMESTAMP COMMIT
        if self.T != s2_binary:
            self._mark("time", None, edge)
        if self.tb_valid != next_valid:
            self._mark("tb_valid", None, edge)
        self.sync1, self.sync2 = next_sync
        self.T = s2_binary
        self.good = next_good
        self.tb_valid = next_valid

    def _mark(self, name, path, edge):
        self.changed[(name, path)] = edge

    def _count(self, path, name, edge):
        if path is None:
            setattr(self, "cnt_" + name, (getattr(self, "cnt_" + name) + 1) & 0xFFFF)
        else:
            self.counters[path][name] = (self.counters[path][name] + 1) & 0xFFFF
        self._mark("cnt_" + name, path, edge)
        self.notes[name] += 1

    # RECOVERY PIPELINE

    def _pi(self, edge):
        if self.p3 is not None:
            path, integ, e_p = self.p3
            value = self.cfg[path].fnom + integ + e_p
            self.F[path] = max(0, min(MASK32, value))
            self._mark("freq", path, edge)
        next_p3 = None
        if self.p2 is not None:
            path, e_i, _, event = self.p2
            if self.lops_hold and self.records[path].lops:
                event.held = True
                e_i = 0
            integ = saturate32(self.I[path] + e_i)
            self.I[path] = integ
            self._mark("integ", path, edge)
            next_p3 = (path, integ, self.p2[2])
        next_p2 = None
        if self.p1 is not None:
            event, delta = self.p1
            path = event.path
            if not self.tb_valid:
                event.outcome = "no timebase"
            else:
                error = signed32(delta - self.offset[path])
                restart = (not self.offset_valid[path]) or event.newoff or (
                    self.emax != 0 and abs(error) > self.emax)
                if restart:
                    event.outcome = "restart"
                    self.offset[path] = delta
                    self.offset_valid[path] = True
                    self._mark("offset_valid", path, edge)
                else:
                    event.outcome = "update"
                    event.error = error
                    next_p2 = (path, error >> self.ki, error >> self.kp, event)
        if not self.tb_valid:
            for path in range(self.paths):
                if self.offset_valid[path]:
                    self.offset_valid[path] = False
                    self._mark("offset_valid", path, edge)
        next_p1 = None
        if self.p0 is not None:
            event = self.p0
            next_p1 = (event, (event.local - event.remote) & MASK32)
        event = self.pending_events.pop(edge, None)
        if event is not None:
            lane = event.lane
            event.remote = int.from_bytes(bytes(event.snap.byte(lane + i) for i in range(4)), "big")
            self.events.append(event)
        self.p0, self.p1, self.p2, self.p3 = event, next_p1, next_p2, next_p3

    # PLAYOUT

    def _slot_word(self, path, slot, byte):
        offset = slot * slot_size(self.cfg[path].rx_len) + byte
        return path * self.sizes.depth_words + offset // 8, offset % 8

    def next_read_words(self, path):
        """Words that a request on the path would read now (for stimulus planning)."""
        record = self.records[path]
        if record.state != PLAY or not self.cfg[path].rx_enable:
            return []
        if record.byte_off == 0:
            if not record.valid >> record.head & 1:
                return []
            first = self._slot_word(path, record.head, 0)[0]
            second = self._slot_word(path, record.head, 4)[0]
            return [first] if first == second else [first, second]
        if record.gap:
            return []
        word = self._slot_word(path, record.head, 4 + record.byte_off)[0]
        return [] if word == record.tag_word else [word]

    def _request(self, edge):
        if self.request is None:
            return
        path, local, accept_edge = self.request
        self.request = None
        answer = Answer()
        self.answers[edge + ANSWER_DELAY - 1] = answer
        if path >= self.paths or not self.cfg[path].rx_enable:
            return
        record = self.records[path]
        if record.state != PLAY:
            return
        cfg = self.cfg[path]
        read_edge = edge + READ_DELAY - 1
        if record.byte_off == 0:
            if record.valid >> record.head & 1:
                first, first_lane = self._slot_word(path, record.head, 0)
                second, second_lane = self._slot_word(path, record.head, 4)
                first_snap = Snap(first)
                reads = self.reads.setdefault(read_edge, [])
                reads.append(first_snap)
                if second == first:
                    second_snap = first_snap
                else:
                    second_snap = Snap(second)
                    reads.append(second_snap)
                record.tag_word = second
                record.tag_snap = second_snap
                answer.snap = second_snap
                answer.lane = second_lane
                event = Event(path, local, first_snap, first_lane, record.newoff, accept_edge)
                record.newoff = False
                self.pending_events[edge + EVENT_DELAY - 1] = event
                record.gap_count = 0
                record.packet_count = min(record.packet_count + 1, 15)
                if record.lops and record.packet_count >= cfg.lops_clear:
                    record.lops = False
                    self._mark("status", path, edge)
            else:
                self._count(path, "gap", edge)
                record.gap = True
                record.packet_count = 0
                record.gap_count = min(record.gap_count + 1, 15)
                if record.gap_count >= cfg.lops_set:
                    record.lops = True
                    self._enter_acquire(path, edge)
                    return
        elif not record.gap:
            word, lane = self._slot_word(path, record.head, 4 + record.byte_off)
            if word != record.tag_word:
                snap = Snap(word)
                self.reads.setdefault(read_edge, []).append(snap)
                record.tag_word = word
                record.tag_snap = snap
            answer.snap = record.tag_snap
            answer.lane = lane

        # slot advance
        record.byte_off += 1
        if record.byte_off == cfg.rx_len:
            record.valid &= ~(1 << record.head)
            record.head = (record.head + 1) % cfg.rx_slots
            record.exp_seq = (record.exp_seq + 1) & 0xFFFF
            record.byte_off = 0
            record.gap = False

    def _enter_acquire(self, path, edge):
        record = self.records[path]
        record.state = ACQUIRE
        record.valid = 0
        record.byte_off = 0
        record.gap = False
        record.gap_count = 0
        record.packet_count = 0
        record.newoff = True
        record.epoch += 1
        self._mark("status", path, edge)

    def _follow_enable(self, path, edge):
        record = self.records[path]
        enable = bool(self.cfg[path].rx_enable)
        if enable == record.enabled:
            return
        record.enabled = enable
        if enable:
            self._enter_acquire(path, edge)
        else:
            record.state = DISABLED
            record.valid = 0
            record.lops = False
            record.byte_off = 0
            record.gap = False
            record.epoch += 1
            self._mark("status", path, edge)

    # RECEIVE

    def _lookup(self, label):
        for path in range(self.paths):
            if self.cfg[path].rx_enable and self.cfg[path].rx_label == label:
                return path
        return None

    def _header_check(self, frame, edge):
        if frame.kind != "pw":
            return
        changed = self.changed.get(("lookup", None))
        if changed is not None and edge - 8 <= changed <= edge + 1:
            raise Unspecified("label lookup next to a change of the receive configuration")
        path = self._lookup(frame.label)
        if path is None:
            frame.kind = "drop"
            self._count(None, "parse", edge)
            return
        record = self.records[path]
        cfg = self.cfg[path]
        frame.path = path
        if (record.last_l, record.last_r) != (frame.l_bit, frame.r_bit):
            self._mark("status", path, edge)
        record.last_l = frame.l_bit
        record.last_r = frame.r_bit
        if record.state == DISABLED:
            frame.kind = "drop"
            self.notes["disabled drop"] += 1
            return
        if record.state == ACQUIRE:
            record.exp_seq = frame.seq
            record.head = 0
            record.byte_off = 0
            record.gap = False
            record.valid = 0
            record.state = FILL
            self._mark("status", path, edge)
            slot = 0
        else:
            distance = (frame.seq - record.exp_seq) & 0xFFFF
            slot = (record.head + distance) % cfg.rx_slots
            reason = None
            if distance >= 32768:
                reason = "late"
            elif distance >= cfg.rx_slots:
                reason = "window"
            elif distance == 0 and (record.byte_off or record.gap):
                reason = "late"
            elif record.valid >> slot & 1:
                reason = "dup"
            elif self._twin(frame, path, record):
                reason = "dup"
            if reason is not None:
                frame.kind = "drop"
                frame.drop = reason
                self._count(path, reason, edge)
                return
        frame.passed = True
        frame.slot = slot
        frame.epoch = record.epoch
        frame.length = cfg.rx_len
        self._plan_words(frame)
        self.pending.append(frame)
        self._offer_words(frame)

    def _twin(self, frame, path, record):
        # A done at this edge comes after the header check, so its packet still counts.
        return any(other.path == path and other.seq == frame.seq and other.epoch == record.epoch
                   for other in self.pending)

    def _done_checks(self, edge):
        for frame in list(self.pending):
            if not frame.offers_final or frame.unfinished:
                continue
            done = max(frame.last_edge + DONE_DELAY, frame.last_commit + 1)
            if done < edge:
                raise AssertionError("missed done check")
            if done == edge:
                self.pending.remove(frame)
                self._done(frame, edge)

    def _done(self, frame, edge):
        path = frame.path
        if self.changed.get(("done", path)) == edge:
            raise Unspecified("two done checks of one path at one edge")
        self._mark("done", path, edge)
        record = self.records[path]
        cfg = self.cfg[path]
        frame.done_edge = edge
        if frame.length_error or frame.payload_length != cfg.rx_len:
            frame.drop = "length"
            self._count(path, "length", edge)
            return
        if record.state not in (FILL, PLAY) or record.epoch != frame.epoch:
            frame.drop = "stale"
            self.notes["stale drop"] += 1
            return
        distance = (frame.seq - record.exp_seq) & 0xFFFF
        slot = (record.head + distance) % cfg.rx_slots
        if distance >= 32768 or (distance == 0 and (record.byte_off or record.gap)):
            frame.drop = "late"
        elif distance >= cfg.rx_slots:
            frame.drop = "window"
        elif record.valid >> slot & 1:
            frame.drop = "dup"
        else:
            frame.drop = None
        if frame.drop is not None:
            self._count(path, frame.drop, edge)
            return
        record.valid |= 1 << slot
        self._count(path, "good", edge)
        if record.state == FILL and distance >= cfg.rx_fill - 1:
            record.state = PLAY
            self._mark("status", path, edge)

    def _plan_words(self, frame):
        length = frame.length
        base = frame.slot * slot_size(length)
        end = base + 4 + length
        frame.words = []
        for local in range(base // 8, (end - 1) // 8 + 1):
            low = max(base, 8 * local) - base
            high = min(end, 8 * local + 8) - base - 1
            frame.words.append([local, low, high, False])

    def _slot_source(self, frame, byte):
        if byte < 4:
            return frame.ts_offset + byte
        if byte - 4 >= frame.payload_limit:
            return None
        return frame.payload_offset + byte - 4

    def _offer_words(self, frame):
        if not frame.passed or frame.offers_final:
            return
        received = len(frame.data)
        base = frame.slot * slot_size(frame.length)
        for entry in frame.words:
            local, low, high, offered = entry
            if offered:
                continue
            last = self._slot_source(frame, high)
            if last is not None and last < received:
                offer_edge = frame.edges[last] + OFFER_DELAY
            elif frame.ended:
                offer_edge = frame.last_edge + OFFER_DELAY
            else:
                continue
            lanes = {}
            for byte in range(low, high + 1):
                source = self._slot_source(frame, byte)
                if source is not None and source < received:
                    lanes[(base + byte) % 8] = frame.data[source]
            entry[3] = True
            if not lanes:
                continue
            if offer_edge <= self.edge:
                raise AssertionError("write offer in the past")
            word = frame.path * self.sizes.depth_words + local
            self.offers.setdefault(offer_edge, []).append((word % 8, word, lanes, frame))
            frame.unfinished += 1
        if frame.ended:
            frame.offers_final = True

    # INGRESS PARSING

    def _ingress_beat(self, stim, edge):
        frame = self.frame
        if frame is None:
            frame = self.frame = Frame(edge)
        for lane in range(4):
            if stim.s_tkeep >> lane & 1:
                frame.data.append(stim.s_tdata >> (8 * lane) & 0xFF)
                frame.edges.append(edge)
        if stim.s_tlast:
            frame.ended = True
            frame.last_edge = edge
            self.frame = None
        self._parse(frame, edge)

    def _parse(self, frame, edge):
        if frame.kind is None:
            self._classify(frame, edge)
        if frame.kind is None:
            if frame.ended:
                frame.kind = "drop"
                self._count(None, "parse", edge)
            return
        if frame.kind == "pw":
            self._parse_pw(frame, edge)
        elif frame.kind == "config":
            self._parse_config(frame, edge)
        elif frame.kind == "cfgdrop" and frame.ended:
            if sent_by(frame.previous, "fast", frame.last_edge):
                raise Unspecified("configuration packet near the end of the previous response")

    def _classify(self, frame, edge):
        data = frame.data
        if len(data) < 14:
            return
        offset = 12
        ether = data[12] << 8 | data[13]
        if ether == 0x8100:
            if len(data) < 18:
                return
            offset = 16
            ether = data[16] << 8 | data[17]
        offset += 2
        if ether != 0x8847:
            frame.kind = "drop"
            self._count(None, "parse", edge)
            return
        if len(data) < offset + 4:
            return
        labels = 1
        entry = be32(data, offset)
        if not entry >> 8 & 1:
            if len(data) < offset + 8:
                return
            entry = be32(data, offset + 4)
            labels = 2
            if not entry >> 8 & 1:
                frame.kind = "drop"
                self._count(None, "parse", edge)
                return
        frame.label = entry >> 12
        frame.header_end = offset + 4 * labels
        if frame.label == CONFIG_LABEL:
            self._classify_config(frame, edge)
        else:
            frame.kind = "pw"
            frame.cw_offset = frame.header_end
            frame.ts_offset = frame.header_end + 8
            frame.payload_offset = frame.header_end + 16

    def _parse_pw(self, frame, edge):
        data = frame.data
        cw = frame.cw_offset
        if len(data) > cw and not hasattr(frame, "cw_checked"):
            frame.cw_checked = True
            if data[cw] >> 4:
                frame.kind = "drop"
                self._count(None, "parse", edge)
                return
        if not frame.seq_scheduled and len(data) >= cw + 4:
            frame.seq_scheduled = True
            frame.l_bit = data[cw] >> 3 & 1
            frame.r_bit = data[cw] >> 2 & 1
            len_field = data[cw + 1] & 0x3F
            frame.seq = data[cw + 2] << 8 | data[cw + 3]
            frame.length_error = 0 < len_field < 17
            frame.payload_limit = max(len_field - 16, 0) if len_field else 1 << 20
            frame.header_edge = frame.edges[cw + 3] + HEADER_DELAY
            self.header_checks.setdefault(frame.header_edge, []).append(frame)
        if frame.ended and len(data) <= frame.payload_offset:
            if frame.seq_scheduled:
                if frame.last_edge >= frame.header_edge:
                    raise Unspecified("frame ends inside the RTP header after its header check")
                self.header_checks[frame.header_edge].remove(frame)
            frame.kind = "drop"
            self._count(None, "parse", edge)
            return
        if frame.ended:
            frame.payload_length = min(len(data) - frame.payload_offset, frame.payload_limit)
        self._offer_words(frame)

    # CONFIGURATION PACKETS

    def _classify_config(self, frame, edge):
        previous = self.last_response
        if previous is not None:
            if not sent_by(previous, "fast", edge):
                busy = True
            elif sent_by(previous, "slow", frame.first_edge):
                busy = False
            else:
                raise Unspecified("configuration packet near the end of the previous response")
        else:
            busy = False
        if busy:
            frame.kind = "cfgdrop"
            frame.previous = previous
            self._count(None, "cfgdrop", edge)
            return
        frame.kind = "config"
        header = list(frame.data[:frame.header_end])
        header[0:6], header[6:12] = header[6:12], header[0:6]
        frame.response = ResponsePacket(header)
        self.last_response = frame.response

    def _parse_config(self, frame, edge):
        data = frame.data
        while frame.commands < 8:
            start = frame.header_end + 8 * frame.commands
            if len(data) < start + 8:
                break
            command = Command(frame, be32(data, start), be32(data, start + 4))
            when = frame.edges[start + 7] + COMMAND_DELAY
            self.commands.setdefault(when, []).append(command)
            frame.command_edges.append(when)
            frame.commands += 1
        if frame.ended and not frame.commands and not frame.closed:
            self._response_complete(frame, frame.last_edge)

    def _response_complete(self, frame, edge):
        """Place the response among the data packets, one edge after its last command or beat."""
        frame.closed = True
        response = frame.response
        response.beats = beats_of_length(len(response.header) + 8 * frame.commands)
        low = edge + 1
        executed = None
        for when in frame.template_edges:
            executed = max(when, executed if executed is not None else when) + TEMPLATE_WAIT
        high = low if executed is None else max(low, executed + 1)
        response.ready = low
        response.due = high + RESPONSE_LATENCY
        self.responses_due.setdefault(low, []).append(response)
        if high > low:
            self.order_windows.append((low, high))

    def _guard_read(self, name, path, edge):
        changed = self.changed.get((name, path))
        if changed is not None and edge - 4 <= changed <= edge:
            raise Unspecified("register read of %s next to a change" % name)

    def _command(self, command, edge):
        word0, word1 = command.word0, command.word1
        opcode = word0 >> 28
        path = word0 >> 16 & 0xFF
        addr = word0 & 0xFFFF
        status, data, write = self._execute(opcode, path, addr, word1, edge)
        frame = command.frame
        frame.response.words.append(((word0 & ~0x0F000000) | status << 24, data & MASK32))
        if opcode in (3, 4) and status == 0:
            frame.template_edges.append(edge)
        frame.executed += 1
        if frame.executed == frame.commands and (frame.ended or frame.commands == 8):
            self._response_complete(frame, edge)
        return write

    def _execute(self, opcode, path, addr, value, edge):
        if opcode == 0:
            return 0, value, None
        if opcode > 4:
            return 1, value, None
        if opcode in (3, 4):
            return self._template_command(opcode, path, addr, value, edge)
        if path == 0xFF:
            return self._global_register(opcode == 1, addr, value, edge)
        if path >= self.paths:
            return 2, (value if opcode == 1 else 0), None
        return self._path_register(opcode == 1, path, addr, value, edge)

    def _template_command(self, opcode, path, addr, value, edge):
        if path >= self.paths:
            return 2, (value if opcode == 3 else 0), None
        if addr >= self.sizes.stride:
            return 3, (value if opcode == 3 else 0), None
        index = path * self.sizes.stride + addr
        if opcode == 4:
            if self.template[index] is None:
                raise Unspecified("template read of an unwritten word")
            return 0, self.template[index], None
        assembly = self.assembly[path]
        if self.cfg[path].tx_enable and (assembly["count"] or self._unsent(path, "slow", edge)):
            raise Unspecified("template write to a path with a packet in flight")
        self.template[index] = value
        return 0, value, None

    def _global_register(self, write, addr, value, edge):
        if addr == 0x00:
            if write:
                def apply(edge):
                    self.kp = value & 0x1F
                    self.ki = value >> 8 & 0x1F
                    if self.anti_windup:
                        self.lops_hold = value >> 16 & 1
                return 0, value, apply
            return 0, self.kp | self.ki << 8 | self.lops_hold << 16, None
        if addr == 0x01:
            if write:
                def apply(edge):
                    self.emax = value
                return 0, value, apply
            return 0, self.emax, None
        if addr in (0x02, 0x03, 0x04):
            if write:
                return 3, value, None
            if addr == 0x02:
                return 0, 0xCE010000 | self.paths << 8 | self.sizes.stride, None
            if addr == 0x03:
                self._guard_read("time", None, edge)
                return 0, self.T, None
            self._guard_read("tb_valid", None, edge)
            return 0, self.tb_valid, None
        if addr in (0x05, 0x06):
            name = "parse" if addr == 0x05 else "cfgdrop"
            self._guard_read("cnt_" + name, None, edge)
            if write:
                def apply(edge):
                    setattr(self, "cnt_" + name, 0)
                    self._mark("cnt_" + name, None, edge)
                return 0, value, apply
            return 0, getattr(self, "cnt_" + name), None
        return 3, (value if write else 0), None

    def _path_register(self, write, path, addr, value, edge):
        cfg = self.cfg[path]
        sizes = self.sizes
        if addr == 0x00:
            if write:
                def apply(edge):
                    if cfg.tx_enable and not value >> 1 & 1:
                        self._tx_disable(path)
                    if cfg.rx_enable != value & 1:
                        self._mark("lookup", None, edge)
                    cfg.rx_enable = value & 1
                    cfg.tx_enable = value >> 1 & 1
                return 0, value, apply
            return 0, cfg.rx_enable | cfg.tx_enable << 1, None
        if addr == 0x01:
            if write:
                if cfg.rx_enable:
                    return 4, value, None

                def apply(edge):
                    cfg.rx_label = value & 0xFFFFF
                    self._mark("lookup", None, edge)
                return 0, value, apply
            return 0, cfg.rx_label, None
        if addr == 0x02:
            if write:
                length = value & 0x1FF
                slots = value >> 16 & 0x3F
                fill = value >> 24 & 0x1F
                if (cfg.rx_enable or not 1 <= length <= 256 or not 2 <= slots <= 32
                        or not 1 <= fill <= slots - 1
                        or slots * slot_size(length) > 8 * sizes.depth_words):
                    return 4, value, None

                def apply(edge):
                    cfg.rx_len, cfg.rx_slots, cfg.rx_fill = length, slots, fill
                return 0, value, apply
            return 0, cfg.rx_len | cfg.rx_slots << 16 | cfg.rx_fill << 24, None
        if addr == 0x03:
            if write:
                set_count = value & 0xF
                clear_count = value >> 4 & 0xF
                if not set_count or not clear_count:
                    return 4, value, None

                def apply(edge):
                    cfg.lops_set, cfg.lops_clear = set_count, clear_count
                return 0, value, apply
            return 0, cfg.lops_set | cfg.lops_clear << 4, None
        if addr == 0x04:
            if write:
                def apply(edge):
                    if self.p3 is not None and self.p3[0] == path:
                        raise Unspecified("FNOM write while an event of the path is in stage P3")
                    cfg.fnom = value
                    self.F[path] = value
                    self.I[path] = 0
                    self._mark("freq", path, edge)
                    self._mark("integ", path, edge)
                return 0, value, apply
            return 0, cfg.fnom, None
        if addr == 0x05:
            if write:
                payload = value & 0x1FF
                template = value >> 16 & 0x3F
                if (cfg.tx_enable or not 1 <= payload <= sizes.max_payload or template % 2
                        or not 26 <= template <= 4 * sizes.stride):
                    return 4, value, None

                def apply(edge):
                    cfg.tx_len, cfg.tmpl_len = payload, template
                return 0, value, apply
            return 0, cfg.tx_len | cfg.tmpl_len << 16, None
        if addr == 0x06:
            if write:
                if self._unsent(path, "slow", edge) or (cfg.tx_enable and self.assembly[path]["count"]):
                    raise Unspecified("TX_SEQ write with a packet in flight")

                def apply(edge):
                    cfg.tx_seq = value & 0xFFFF
                return 0, value, apply
            if self._unsent(path, "slow", edge):
                raise Unspecified("TX_SEQ read with a packet in flight")
            return 0, cfg.tx_seq, None
        if write and addr in (0x10, 0x11, 0x12):
            return 3, value, None
        if addr == 0x10:
            self._guard_read("status", path, edge)
            self._guard_read("offset_valid", path, edge)
            record = self.records[path]
            status = (int(record.lops) | record.state << 1 | int(self.offset_valid[path]) << 3
                      | record.last_l << 4 | record.last_r << 5)
            return 0, status, None
        if addr == 0x11:
            self._guard_read("freq", path, edge)
            return 0, self.F[path], None
        if addr == 0x12:
            self._guard_read("integ", path, edge)
            return 0, self.I[path] & MASK32, None
        if 0x13 <= addr <= 0x19:
            name = COUNTER_NAMES[addr - 0x13]
            self._guard_read("cnt_" + name, path, edge)
            if write:
                def apply(edge):
                    self.counters[path][name] = 0
                    self._mark("cnt_" + name, path, edge)
                return 0, value, apply
            return 0, self.counters[path][name], None
        return 3, (value if write else 0), None

    # PACKETIZER

    def _unsent(self, path, timer, edge):
        return sum(1 for packet in self.assembly[path]["queued"] if not sent_by(packet, timer, edge))

    def _tx_disable(self, path):
        assembly = self.assembly[path]
        assembly["count"] = 0
        assembly["bytes"] = []
        assembly["discard"] = False

    def _held(self, path, timer, edge):
        return sum(1 for packet in self.assembly[path]["queued"] if not packet.freed.get(timer, edge + 1) <= edge)

    def _framer_byte(self, stim, edge, timestamp):
        path = stim.rx_path
        if not stim.rx_valid or path >= self.paths or not self.cfg[path].tx_enable:
            return
        cfg = self.cfg[path]
        assembly = self.assembly[path]
        assembly["queued"] = [packet for packet in assembly["queued"] if not sent_by(packet, "slow", edge)]
        if assembly["count"] == 0:
            assembly["discard"] = False
            assembly["ts"] = timestamp
            assembly["bytes"] = []
        assembly["count"] += 1
        assembly["bytes"].append(stim.rx_data)

        # the byte that ends the first word judges the payload
        if assembly["count"] == min(8, cfg.tx_len):
            if self._held(path, "fast", edge) >= 2:
                assembly["discard"] = True
                self._count(path, "overrun", edge)
            elif self._held(path, "slow", edge) >= 2:
                raise Unspecified("payload judged while a half may still be unsent")

        # payload words reach the SRAM in byte order
        word_end = assembly["count"] % 8 == 0 or assembly["count"] == cfg.tx_len
        if word_end and assembly["count"] >= min(8, cfg.tx_len) and not assembly["discard"]:
            self.write_edge = max(edge + WRITE_DELAY, self.write_edge) + WRITE_GAP

        if assembly["count"] < cfg.tx_len:
            return
        if not assembly["discard"]:
            self.order_windows = [window for window in self.order_windows if window[1] > edge]
            if any(low <= edge for low, high in self.order_windows):
                raise Unspecified("data packet complete while a response's template commands may run")
            base = path * self.sizes.stride
            words = self.template[base:base + (cfg.tmpl_len + 3) // 4]
            if any(word is None for word in words):
                raise Unspecified("data packet with an unwritten template")
            template = [words[i // 4] >> (8 * (i % 4)) & 0xFF for i in range(cfg.tmpl_len)]
            packet = DataPacket(path, cfg.tx_seq, assembly["ts"], template, assembly["bytes"], edge,
                                self.write_edge + FIRST_BEAT_DELAY)
            cfg.tx_seq = (cfg.tx_seq + 1) & 0xFFFF
            self.egress.append(packet)
            assembly["queued"].append(packet)
            beats = beats_of_length(len(template) + 8 + cfg.tx_len)
            for timer in self.timers:
                timer.add(packet, beats)
        assembly["count"] = 0
        assembly["bytes"] = []
        assembly["discard"] = False


def beats_of_length(length):
    return (length + 3) // 4
