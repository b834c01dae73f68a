from collections import deque
from dataclasses import dataclass, field

WINDOWS = 16
BI_CREDITS = 32
LINE_BITS = 46
DPA_LINE_BITS = 42
UNIT_SHIFT = 22
UNIT_MASK = (1 << 20) - 1
OFFSET_MASK = (1 << UNIT_SHIFT) - 1
COUNTER_MAX = (1 << 32) - 1
ID_VALUE = 0x0000_464D_4900_0001

OP_READ = 1
OP_WRITE = 2

TX_READ = 1
TX_WRITE = 2
TX_BI_RSP = 3
TX_RESET = 4
RX_READ_DATA = 8
RX_WRITE_CMP = 9
RX_BI_REQ = 10
RX_RESET_ACK = 11

STATUS_DONE = 0
STATUS_DECODE_ERROR = 1
STATUS_POOL_ERROR = 2
STATUS_UNSUPPORTED = 3

REG_WIN_COMMIT = 0x20
REG_STATUS = 0x21
REG_DECODE_ERRORS = 0x22
REG_BI_UNMAPPED = 0x23
REG_ID = 0x24

NO_MAPPING = 0x20
EPOCH_MASK = 0x3

ZERO_LINE = bytes(64)


class ProtocolError(AssertionError):
    pass


@dataclass(frozen=True)
class Header:
    opcode: int
    vc: int = 0
    target: int = 0
    tag: int = 0
    aux: int = 0
    line: int = 0

    def encode(self):
        return (self.opcode
                | self.vc << 4
                | self.target << 6
                | self.tag << 12
                | self.aux << 18
                | self.line << 22)

    @classmethod
    def decode(cls, value):
        return cls(opcode=value & 0xF,
                   vc=(value >> 4) & 0x3,
                   target=(value >> 6) & 0x3F,
                   tag=(value >> 12) & 0x3F,
                   aux=(value >> 18) & 0xF,
                   line=(value >> 22) & ((1 << DPA_LINE_BITS) - 1))


@dataclass
class Window:
    base: int = 0
    limit: int = 0
    dpa_base: int = 0
    target: int = 0
    vc: int = 0
    enable: bool = False

    def range_value(self):
        return self.base | self.limit << 32

    def map_value(self):
        return self.dpa_base | self.target << 32 | self.vc << 40 | int(self.enable) << 63


def decode(windows, line):
    """Forward decode of an HPA line; returns (window, target, vc, DPA line) or None."""
    unit = line >> UNIT_SHIFT
    for index, window in enumerate(windows):
        if window.enable and window.base <= unit <= window.limit:
            device_unit = (unit - window.base + window.dpa_base) & UNIT_MASK
            return index, window.target, window.vc, device_unit << UNIT_SHIFT | line & OFFSET_MASK
    return None


def reverse_decode(windows, target, dpa_line):
    """HPA line for a BI on (target, DPA line), or None when no window maps it."""
    device_unit = dpa_line >> UNIT_SHIFT
    for window in windows:
        if not window.enable or window.target != target or window.limit < window.base:
            continue
        offset = (device_unit - window.dpa_base) & UNIT_MASK
        if offset <= window.limit - window.base:
            return (window.base + offset) << UNIT_SHIFT | dpa_line & OFFSET_MASK
    return None


@dataclass
class Read:
    host_tag: int
    line: int
    target: int
    vc: int
    dpa_line: int
    sent: bool = False
    fabric_tag: int = None
    data: bytes = None
    status: int = None


@dataclass
class Write:
    host_tag: int
    line: int
    data: bytes
    target: int = None
    vc: int = None
    dpa_line: int = None
    finished: bool = False
    sent: bool = False
    fabric_tag: int = None


@dataclass
class Snoop:
    bi_id: int
    hpa_line: int
    target: int
    dpa_line: int
    # reads that must be accepted on host_rsp before the snoop
    wait: set = field(default_factory=set)
    # reads accepted on host_req but not yet seen on fab_tx, which the block may or may not wait for
    maybe: set = field(default_factory=set)
    hit: bool = False
    issued: bool = False


@dataclass
class BiResponse:
    bi_id: int
    opcode: int
    writes: set


class Fmi:
    """State of one fmi window as seen from its ports."""

    def __init__(self):
        # power-up, which is both resets together
        self.resets_unanswered = 0
        self.both_resets()

    # resets and registers

    def both_resets(self):
        """Both resets together: the core reset, and the epoch set so that the next RESET carries 0."""
        if self.resets_unanswered:
            raise ProtocolError("both resets while a RESET is unanswered")
        self.epoch = EPOCH_MASK
        self.core_reset()

    def core_reset(self):
        """The core reset alone, which keeps the epoch of the last RESET sent."""
        self.staged = [Window() for _ in range(WINDOWS)]
        self.active = [Window() for _ in range(WINDOWS)]
        self.committed = False
        self.link = "wait_commit"
        self.decode_errors = 0
        self.bi_unmapped = 0
        self.next_request = 0
        self.reads = {}
        self.vc_order = [deque() for _ in range(4)]
        self.error_responses = deque()
        self.writes = {}
        self.write_order = deque()
        self.completions = deque()
        self.snoops = {}
        self.unmapped_answers = deque()
        self.bi_responses = deque()
        self.pool_bi_lines = {}

    def reg_write(self, index, value):
        if index < 2 * WINDOWS:
            window = self.staged[index // 2]
            if index % 2 == 0:
                window.base = value & 0xFFFFFF
                window.limit = (value >> 32) & 0xFFFFFF
            else:
                window.dpa_base = value & 0xFFFFF
                window.target = (value >> 32) & 0x3F
                window.vc = (value >> 40) & 0x3
                window.enable = bool(value >> 63 & 1)
        elif index == REG_WIN_COMMIT and value & 1:
            self.active = [Window(**vars(window)) for window in self.staged]
            self.committed = True
            if self.link == "wait_commit":
                self.link = "send_reset"

    def reg_read(self, index):
        if index < 2 * WINDOWS:
            window = self.staged[index // 2]
            return window.range_value() if index % 2 == 0 else window.map_value()
        if index == REG_STATUS:
            return int(self.committed) | int(self.link == "up") << 1
        if index == REG_DECODE_ERRORS:
            return self.decode_errors
        if index == REG_BI_UNMAPPED:
            return self.bi_unmapped
        if index == REG_ID:
            return ID_VALUE
        return 0

    # host side

    def host_req(self, opcode, line, host_tag, data=None):
        """A request accepted on host_req; a write brings its host_wdata beat."""
        if self.link != "up":
            raise ProtocolError("host_req accepted before the link is up")
        if not 0 <= line < 1 << LINE_BITS:
            raise ValueError("line out of range")
        number = self.next_request
        self.next_request += 1
        if opcode not in (OP_READ, OP_WRITE):
            self.error_responses.append((host_tag, STATUS_UNSUPPORTED))
            return number
        translation = decode(self.active, line)
        if translation is None:
            self.decode_errors = min(self.decode_errors + 1, COUNTER_MAX)
            if opcode == OP_READ:
                self.error_responses.append((host_tag, STATUS_DECODE_ERROR))
            else:
                self.completions.append((host_tag, STATUS_DECODE_ERROR))
            return number
        _, target, vc, dpa_line = translation
        if opcode == OP_READ:
            self.reads[number] = Read(host_tag, line, target, vc, dpa_line)
            self.vc_order[vc].append(number)
        else:
            if data is None or len(data) != 64:
                raise ValueError("a write needs one 64-byte line")
            self.writes[number] = Write(host_tag, line, data, target, vc, dpa_line)
            self.write_order.append(number)
        return number

    def expected_responses(self):
        """Responses that may be accepted next on the data slot, as (host tag, status, data)."""
        choices = [(tag, status, ZERO_LINE) for tag, status in self.error_responses]
        for order in self.vc_order:
            if order:
                read = self.reads[order[0]]
                if read.status is not None:
                    choices.append((read.host_tag, read.status, read.data))
        return choices

    def host_rsp(self, host_tag, status, data):
        for index, (tag, error_status) in enumerate(self.error_responses):
            if tag == host_tag and error_status == status:
                if data != ZERO_LINE:
                    raise ProtocolError("error response with nonzero data")
                del self.error_responses[index]
                return
        for order in self.vc_order:
            if not order or self.reads[order[0]].host_tag != host_tag:
                continue
            number = order[0]
            read = self.reads[number]
            if read.status is None:
                raise ProtocolError(f"response for host tag {host_tag:#x} before its line arrived")
            if (status, data) != (read.status, read.data):
                raise ProtocolError(f"response for host tag {host_tag:#x} has wrong status or data")
            order.popleft()
            del self.reads[number]
            for snoop in self.snoops.values():
                snoop.wait.discard(number)
                snoop.maybe.discard(number)
            return
        for read in self.reads.values():
            if read.host_tag == host_tag:
                raise ProtocolError(f"response for host tag {host_tag:#x} out of VC order")
        raise ProtocolError(f"response for host tag {host_tag:#x} that no read expects")

    def host_cmp(self, host_tag, status):
        for index, (tag, expected) in enumerate(self.completions):
            if tag == host_tag:
                if status != expected:
                    raise ProtocolError(f"completion for host tag {host_tag:#x} has status {status}")
                del self.completions[index]
                return
        raise ProtocolError(f"completion for host tag {host_tag:#x} that no write expects")

    def snoop_ready(self, bi_id):
        """True when the snoop for bi_id may be presented on host_bisnp."""
        snoop = self.snoops.get(bi_id)
        return snoop is not None and not snoop.issued and not snoop.wait

    def snoop_must_be_miss(self, bi_id):
        """True when the BI matched no read for certain, so the 5-cycle bound applies."""
        snoop = self.snoops[bi_id]
        return not snoop.wait and not snoop.maybe and not snoop.hit

    def host_bisnp(self, bitag, hpa_line):
        snoop = self.snoops.get(bitag)
        if snoop is None or snoop.issued:
            raise ProtocolError(f"snoop with bitag {bitag} that no BI expects")
        if snoop.wait:
            raise ProtocolError(f"snoop {bitag} issued while a read that it hit has not been accepted")
        if hpa_line != snoop.hpa_line:
            raise ProtocolError(f"snoop {bitag} for line {hpa_line:#x}, expected {snoop.hpa_line:#x}")
        snoop.issued = True

    def host_birsp(self, bitag, opcode):
        if self.link != "up":
            raise ProtocolError("host_birsp accepted before the link is up")
        snoop = self.snoops.get(bitag)
        if snoop is None or not snoop.issued:
            return False
        del self.snoops[bitag]
        waiting = {number for number, write in self.writes.items() if not write.finished}
        self.bi_responses.append(BiResponse(bitag, opcode, waiting))
        return True

    # fabric side

    def fab_tx(self, header, data=None):
        """A header accepted on fab_tx, with the line for a WRITE."""
        if isinstance(header, int):
            header = Header.decode(header)
        if header.opcode == TX_RESET:
            if self.link != "send_reset":
                raise ProtocolError("RESET header before the first window commit or twice")
            epoch = header.tag & EPOCH_MASK
            if header != Header(TX_RESET, tag=epoch):
                raise ProtocolError("RESET header with nonzero fields")
            if epoch != (self.epoch + 1) & EPOCH_MASK:
                raise ProtocolError(f"RESET header with epoch {epoch} after epoch {self.epoch}")
            self.epoch = epoch
            self.resets_unanswered += 1
            self.link = "wait_ack"
            return
        if self.link != "up" and header.opcode != TX_BI_RSP:
            raise ProtocolError("fab_tx request before the link is up")
        if header.opcode == TX_READ:
            self._read_sent(header)
        elif header.opcode == TX_WRITE:
            self._write_sent(header, data)
        elif header.opcode == TX_BI_RSP:
            self._bi_rsp_sent(header)
        else:
            raise ProtocolError(f"unknown transmit opcode {header.opcode}")

    def _read_sent(self, header):
        for number in sorted(self.reads):
            read = self.reads[number]
            if not read.sent and (read.target, read.vc, read.dpa_line) == (
                    header.target, header.vc, header.line):
                if header.aux != 0:
                    raise ProtocolError("READ with nonzero aux")
                if any(r.sent and r.fabric_tag == header.tag for r in self.reads.values()):
                    raise ProtocolError(f"READ reuses fabric tag {header.tag} still outstanding")
                read.sent = True
                read.fabric_tag = header.tag
                for snoop in self.snoops.values():
                    snoop.maybe.discard(number)
                return
        raise ProtocolError("READ header for no accepted read")

    def _write_sent(self, header, data):
        for number in self.write_order:
            write = self.writes[number]
            if write.sent or (write.target, write.vc, write.dpa_line) != (
                    header.target, header.vc, header.line):
                continue
            if data != write.data:
                raise ProtocolError("WRITE data differs from the host's line")
            write.sent = True
            write.finished = True
            write.fabric_tag = header.tag
            for response in self.bi_responses:
                response.writes.discard(number)
            return
        raise ProtocolError("WRITE header for no accepted write")

    def _bi_rsp_sent(self, header):
        if header.tag & NO_MAPPING:
            bi_id = header.tag & 0x1F
            if bi_id not in self.unmapped_answers or header.aux != 0:
                raise ProtocolError(f"unmapped BI_RSP for id {bi_id} that no BI expects")
            self.unmapped_answers.remove(bi_id)
            self.pool_bi_lines.pop(bi_id, None)
            return
        for index, response in enumerate(self.bi_responses):
            if response.bi_id == header.tag:
                if response.writes:
                    raise ProtocolError(f"BI_RSP {header.tag} before an earlier write has finished")
                if header.aux != response.opcode:
                    raise ProtocolError(f"BI_RSP {header.tag} with code {header.aux}")
                del self.bi_responses[index]
                self.pool_bi_lines.pop(header.tag, None)
                return
        raise ProtocolError(f"BI_RSP {header.tag} that no host response expects")

    def fab_rx(self, headers, data=None):
        """One beat accepted on fab_rx: its headers in slot order, and the line of a data header."""
        headers = [Header.decode(h) if isinstance(h, int) else h for h in headers]
        if sum(h.opcode == RX_BI_REQ for h in headers) > 1:
            raise ProtocolError("pool rule: two BI_REQ headers in one beat")
        discarding = self.link != "up"
        for header in headers:
            if discarding:
                # a RESET_ACK of an earlier epoch is discarded with the rest
                if header.opcode == RX_RESET_ACK:
                    if not self.resets_unanswered:
                        raise ProtocolError("pool rule: RESET_ACK with no RESET outstanding")
                    self.resets_unanswered -= 1
                    if self.link == "wait_ack" and header.tag & EPOCH_MASK == self.epoch:
                        self.link = "up"
                        discarding = False
                continue
            if header.opcode == RX_READ_DATA:
                self._read_data(header, data)
            elif header.opcode == RX_WRITE_CMP:
                self._write_cmp(header)
            elif header.opcode == RX_BI_REQ:
                self._bi_req(header)
            elif header.opcode == RX_RESET_ACK:
                raise ProtocolError("pool rule: RESET_ACK with no RESET outstanding")

    def _read_data(self, header, data):
        for read in self.reads.values():
            if read.sent and read.fabric_tag == header.tag and read.status is None:
                if header.aux == 0:
                    if data is None or len(data) != 64:
                        raise ValueError("READ_DATA needs one 64-byte line")
                    read.status, read.data = STATUS_DONE, data
                else:
                    read.status, read.data = STATUS_POOL_ERROR, ZERO_LINE
                return
        raise ProtocolError(f"pool rule: READ_DATA for fabric tag {header.tag} with no READ outstanding")

    def _write_cmp(self, header):
        for number in list(self.write_order):
            write = self.writes[number]
            if write.sent and write.fabric_tag == header.tag:
                status = STATUS_DONE if header.aux == 0 else STATUS_POOL_ERROR
                self.completions.append((write.host_tag, status))
                self.write_order.remove(number)
                del self.writes[number]
                return
        raise ProtocolError(f"pool rule: WRITE_CMP for fabric tag {header.tag} with no WRITE outstanding")

    def _bi_req(self, header):
        bi_id = header.tag & 0x1F
        if bi_id in self.pool_bi_lines:
            raise ProtocolError(f"pool rule: BI id {bi_id} reused while outstanding")
        if (header.target, header.line) in self.pool_bi_lines.values():
            raise ProtocolError("pool rule: second BI for a line with one outstanding")
        if len(self.pool_bi_lines) == BI_CREDITS:
            raise ProtocolError("pool rule: more than 32 BIs outstanding")
        self.pool_bi_lines[bi_id] = (header.target, header.line)
        hpa_line = reverse_decode(self.active, header.target, header.line)
        if hpa_line is None:
            self.bi_unmapped = min(self.bi_unmapped + 1, COUNTER_MAX)
            self.unmapped_answers.append(bi_id)
            return
        snoop = Snoop(bi_id, hpa_line, header.target, header.line)
        for number, read in self.reads.items():
            if (read.target, read.dpa_line) == (header.target, header.line):
                (snoop.wait if read.sent else snoop.maybe).add(number)
        snoop.hit = bool(snoop.wait)
        self.snoops[bi_id] = snoop


def replay(events, model=None):
    """Apply a recorded list of port events, each [method, argument, ...], and return the model.

    Headers are given as integers and lines as a repeated byte value.
    """
    model = model or Fmi()
    for event in events:
        method, *arguments = event
        if method in ("host_req", "host_rsp", "fab_tx", "fab_rx"):
            arguments = [bytes([a]) * 64 if index == LINE_ARGUMENT[method] and a is not None else a
                         for index, a in enumerate(arguments)]
        getattr(model, method)(*arguments)
    return model


LINE_ARGUMENT = {"host_req": 3, "host_rsp": 2, "fab_tx": 1, "fab_rx": 1}
