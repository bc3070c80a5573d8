import math
from dataclasses import dataclass, field

# FIELD CODES

TYPE_PRIM = 0b00
TYPE_FIRST = 0b01
TYPE_FRAME = 0b10
TYPE_XPRIM = 0b11

KIND_DATA = 0b00
KIND_ADDRESS = 0b01
KIND_CONFIG = 0b10
KIND_CONFIG_RESPONSE = 0b11

MAX_LENGTH = 262
SRAM_ROWS = 256

PRIM_IDLE = 0x00
PRIM_OPEN_ACCEPT = 0x01
PRIM_OPEN_REJECT = 0x02
PRIM_CLOSE = 0x03
PRIM_BREAK = 0x04
XPRIM_CREDIT = 0x80

REQ_OPEN = 0
REQ_ACCEPT = 1
REQ_REJECT = 2
REQ_CLOSE = 3

RSP_ACCEPT = 0
RSP_REJECT = 1
RSP_INBOUND = 2
RSP_CLOSE = 3

CLOSED = 0
OUT_PENDING = 1
IN_PENDING = 2
OPEN = 3
OUT_ABORT = 4   # link lost while an OPEN is pending; CONN_STATE reads OUT_PENDING

CRC_POLY = 0x04C11DB7
MASK32 = 0xFFFFFFFF


# CRC-32

def crc_bits(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_register(dwords, crc=MASK32):
    for dword in dwords:
        crc = crc_bits(crc, dword, 32)
    return crc


def crc_dword(dwords):
    return ~crc_register(dwords) & MASK32


def crc_of_bytes(data):
    crc = MASK32
    for byte in data:
        crc = crc_bits(crc, byte, 8)
    return ~crc & MASK32


# SCRAMBLER

def keystream_bits(count):
    state = 0xFFFF
    bits = []
    for _ in range(count):
        bits.append((state >> 15) & 1)
        feedback = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
        state = ((state << 1) | feedback) & 0xFFFF
    return bits


def keystream_words(count):
    bits = keystream_bits(32 * count)
    words = []
    for position in range(count):
        word = 0
        for j in range(32):
            word |= bits[32 * position + j] << j
        words.append(word)
    return words


# LENGTHS

def rows(length):
    return math.ceil((length + 1) / 4)


def phy_packet_count(length):
    return math.ceil((length + 2) / 4)


def start_dword(kind, length):
    return (kind << 30) | (length & 0x1FF)


def split_start(dword):
    return (dword >> 30) & 3, dword & 0x1FF


def lanes_to_int(lanes):
    value = 0
    for index, lane in enumerate(lanes):
        value |= (lane & MASK32) << (32 * index)
    return value


def int_to_lanes(value):
    return [(value >> (32 * index)) & MASK32 for index in range(4)]


# PHY FRAMES

@dataclass
class Beat:
    data: int
    sof: bool
    eof: bool
    dwords: int
    err: bool = False


def phy_frame_packets(kind, payload, tx_err=False, flip=None):
    """Packets of one frame as (type, data). flip = (dword index, bit) damages the line."""
    length = len(payload)
    dwords = [start_dword(kind, length)] + list(payload)
    crc = crc_register(dwords)
    dwords.append(crc if tx_err else ~crc & MASK32)
    keys = keystream_words(len(dwords))
    line = [dwords[0]] + [dwords[p] ^ keys[p] for p in range(1, len(dwords))]
    if flip is not None:
        line[flip[0]] ^= 1 << flip[1]
    while len(line) % 4:
        line.append(0)
    packets = []
    for index in range(0, len(line), 4):
        packet_type = TYPE_FIRST if index == 0 else TYPE_FRAME
        packets.append((packet_type, lanes_to_int(line[index:index + 4])))
    return packets


def xb_frame_beats(kind, payload, err=False):
    dwords = [start_dword(kind, len(payload))] + list(payload)
    beats = []
    for index in range(0, len(dwords), 4):
        lanes = dwords[index:index + 4]
        last = index + 4 >= len(dwords)
        beats.append(Beat(lanes_to_int(lanes + [0] * (4 - len(lanes))),
                          sof=index == 0, eof=last,
                          dwords=len(lanes) % 4 if last else 0,
                          err=err and last))
    return beats


def receive_phy_frame(packets):
    """Descramble and check one frame's packets; returns (beats, crc_good)."""
    line = []
    for _, data in packets:
        line.extend(int_to_lanes(data))
    kind, length = split_start(line[0])
    keys = keystream_words(length + 2)
    dwords = [line[0]] + [line[p] ^ keys[p] for p in range(1, length + 2)]
    good = dwords[length + 1] == crc_dword(dwords[:length + 1])
    return xb_frame_beats(kind, dwords[1:length + 1], err=not good), good


def address_payload(addr, rate, persist, awt, length=6):
    third = ((awt & 0xFFFF) << 16) | ((persist & 1) << 2) | (rate & 3)
    return [addr & MASK32, (addr >> 32) & MASK32, third] + [0] * (length - 3)


def parse_address_payload(payload):
    addr = payload[0] | (payload[1] << 32)
    return addr, payload[2] & 3, (payload[2] >> 2) & 1, (payload[2] >> 16) & 0xFFFF


# PRIMITIVES

def prim_packet(code, parameter=0):
    return TYPE_PRIM, ((code & 0xFF) << 24) | (parameter & 0xFFFFFF)


def credit_packet(frames, row_count):
    return TYPE_XPRIM, (XPRIM_CREDIT << 120) | ((row_count & 0x1FF) << 16) | (frames & 0x1F)


def decode_prim_packet(data):
    """First non-IDLE lane as (code, parameter), and the count of further malformed lanes."""
    found = None
    extra = 0
    for lane in int_to_lanes(data):
        code = lane >> 24
        if code == PRIM_IDLE:
            continue
        if found is None:
            found = (code, lane & 0xFFFFFF)
        else:
            extra += 1
    return found, extra


def decode_credit_packet(data):
    if data >> 120 != XPRIM_CREDIT:
        return None
    frames = data & 0x1F
    row_count = (data >> 16) & 0x1FF
    if data != credit_packet(frames, row_count)[1]:
        return None
    return frames, row_count


# CONFIGURATION PACKETS AND CHAIN

def config_command(write, address, tile=0, cluster=False, error=False):
    return ((write & 1) << 31) | ((error & 1) << 30) | ((tile & 7) << 24) | \
        ((cluster & 1) << 23) | (address & 0xFF)


def config_packet(write, address, wdata=0, tile=0, cluster=False):
    lanes = [start_dword(KIND_CONFIG, 2), config_command(write, address, tile, cluster),
             wdata & MASK32]
    lanes.append(crc_dword(lanes))
    return Beat(lanes_to_int(lanes), sof=True, eof=True, dwords=0)


def config_response(command, rdata=0, error=False):
    command = (command & ~(1 << 30)) | ((error & 1) << 30)
    lanes = [start_dword(KIND_CONFIG_RESPONSE, 2), command, 0 if error else rdata & MASK32]
    lanes.append(crc_dword(lanes))
    return Beat(lanes_to_int(lanes), sof=True, eof=True, dwords=0)


def chain_request(hop, write, address, wdata=0):
    return [hop & 0xFF, (write & 1) << 7, address & 0xFF] + \
        [(wdata >> (8 * index)) & 0xFF for index in range(4)]


def chain_response(rdata, status=0):
    return [status] + [(rdata >> (8 * index)) & 0xFF for index in range(4)]


# TILE REGISTERS

REG_TILE_ID = 0x00
REG_CAPABILITY = 0x04
REG_IDLE_LIMIT = 0x08
REG_STATUS = 0x0C
REG_CONN_STATE = 0x10
REG_RX_FRAMES = 0x14
REG_TX_FRAMES = 0x18
REG_CRC_ERRORS = 0x1C

STATUS_CRC_ERROR = 1 << 0
STATUS_MALFORMED = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_SPILL = 1 << 3
STATUS_OPEN_REJECTED = 1 << 4
STATUS_UNEXPECTED = 1 << 5
STATUS_MASK = 0x3F

IDLE_LIMIT_RESET = 100


@dataclass
class TxFrame:
    kind: int
    length: int
    persist: int = 0
    stale: bool = False   # taken before the response that started the current connection


@dataclass
class TileModel:
    """Transaction-level tile: connection state, credits, registers and the chain node.
    requests holds the requests presented on xb_con_req, in order; a request whose receive
    frames have not all left on xb_rx waits in waiting_requests. The arbiter takes presented
    requests at once unless arbiter_ready is False, and then only by take_requests(). to_phy
    holds what the packer sent toward the phy."""
    desc_depth: int = 16
    state: int = CLOSED
    rate: int = 0
    persist: int = 0
    pending_persist: int = 0
    pending_rate: int = 0
    idle_limit: int = IDLE_LIMIT_RESET
    idle_count: int = 0
    status: int = 0
    rx_frames: int = 0
    tx_frames: int = 0
    crc_errors: int = 0
    tx_frame_credits: int = 0
    tx_row_credits: int = 0
    frames_held: int = 0
    rows_held: int = 0
    outstanding_frames: int = 0
    outstanding_rows: int = 0
    spilled: bool = False
    requests: list = field(default_factory=list)
    waiting_requests: list = field(default_factory=list)
    requests_taken: int = 0
    arbiter_ready: bool = True
    to_phy: list = field(default_factory=list)
    rx_path: list = field(default_factory=list)
    rx_entered: int = 0
    rx_left: int = 0
    tx_path: list = field(default_factory=list)
    close_after: int = None   # frames still ahead of a CLOSE response's CLOSE

    # registers

    def read(self, address):
        if address == REG_TILE_ID:
            return 0x4C540A00
        if address == REG_CAPABILITY:
            return (SRAM_ROWS << 8) | (self.desc_depth & 0x1F)
        if address == REG_IDLE_LIMIT:
            return self.idle_limit
        if address == REG_STATUS:
            return self.status
        if address == REG_CONN_STATE:
            state = OUT_PENDING if self.state == OUT_ABORT else self.state
            return (state | (self.rate << 2) | (self.persist << 4) |
                    (int(self.rate != 0) << 5) | (min(self.tx_frame_credits, 63) << 8) |
                    (min(self.tx_row_credits, 1023) << 16))
        if address == REG_RX_FRAMES:
            return self.rx_frames & 0xFFFF
        if address == REG_TX_FRAMES:
            return self.tx_frames & 0xFFFF
        if address == REG_CRC_ERRORS:
            return self.crc_errors & 0xFFFF
        return 0

    def write(self, address, wdata, events=0):
        """A write; events are the STATUS bits set in the same cycle, which win."""
        if address == REG_IDLE_LIMIT:
            self.idle_limit = wdata & 0xFFFF
        elif address == REG_STATUS:
            self.status &= ~(wdata & STATUS_MASK)
        self.status |= events & STATUS_MASK

    def chain(self, request):
        """Request bytes in; returns ('forward', bytes) or ('respond', bytes)."""
        hop, command, address = request[0], request[1], request[2]
        wdata = sum(request[3 + index] << (8 * index) for index in range(4))
        if hop != 0:
            return "forward", [hop - 1] + list(request[1:])
        if command & 0x80:
            self.write(address, wdata)
            return "respond", chain_response(0)
        return "respond", chain_response(self.read(address))

    # receive credits

    def grantable(self):
        frames = self.desc_depth - self.frames_held - self.outstanding_frames
        row_count = SRAM_ROWS - self.rows_held - self.outstanding_rows
        return max(frames, 0), max(row_count, 0)

    def send_grant(self):
        if self.state != OPEN or self.spilled or not self.requests_idle():
            return None
        frames, row_count = self.grantable()
        if frames == 0 and row_count == 0:
            return None
        self.outstanding_frames += frames
        self.outstanding_rows += row_count
        self.to_phy.append(("credit", frames, row_count))
        return frames, row_count

    def phy_data_frame(self, length, good=True):
        """A data frame from the phy; returns whether it is passed on."""
        if self.state != OPEN:
            return False
        if self.outstanding_frames < 1 or self.outstanding_rows < rows(length):
            self.status |= STATUS_OVERRUN
            return False
        self.outstanding_frames -= 1
        self.outstanding_rows -= rows(length)
        self.frames_held += 1
        self.rows_held += rows(length)
        self.idle_count = 0
        if not good:
            self.status |= STATUS_CRC_ERROR
            self.crc_errors += 1
        self._rx_enter(KIND_DATA, length)
        return True

    def phy_frame_cut(self, length, by_first=True):
        """A data frame cut short by a FIRST packet or by link loss. Its CRC never came, so it is
        no CRC error. The FIRST packet that cuts it is dropped with the rest of its frame."""
        passed = self.phy_data_frame(length)
        if by_first:
            self.status |= STATUS_MALFORMED
        return passed

    # receive path order

    def _rx_enter(self, kind, length):
        self.rx_path.append((kind, length))
        self.rx_entered += 1

    def xb_rx_frame_done(self):
        """The oldest frame of the receive path has left on xb_rx."""
        kind, length = self.rx_path.pop(0)
        if kind == KIND_DATA:
            self.frames_held -= 1
            self.rows_held -= rows(length)
        self.rx_frames += 1
        self.rx_left += 1
        self._release_requests()

    def _request(self, kind, addr=0, rate=0, persist=0, awt=0):
        """Queue a request behind every frame that has entered the receive path so far."""
        self.waiting_requests.append((self.rx_entered, (kind, addr, rate, persist, awt)))
        self._release_requests()

    def _release_requests(self):
        while self.waiting_requests and self.waiting_requests[0][0] <= self.rx_left:
            self.requests.append(self.waiting_requests.pop(0)[1])
        if self.arbiter_ready:
            self._take(len(self.requests) - self.requests_taken)

    def requests_idle(self):
        return not self.waiting_requests and self.requests_taken == len(self.requests)

    def take_requests(self, count=None):
        """The arbiter takes presented requests, oldest first (all of them by default)."""
        presented = len(self.requests) - self.requests_taken
        self._take(presented if count is None else min(count, presented))

    def _take(self, count):
        if count <= 0:
            return
        self.requests_taken += count
        # The grant held back while requests waited goes out once the last is taken.
        if self.requests_idle():
            self.send_grant()

    # transmit credits

    def phy_credit(self, frames, row_count):
        if self.state != OPEN:
            return
        self.tx_frame_credits = min(self.tx_frame_credits + frames, 63)
        self.tx_row_credits = min(self.tx_row_credits + row_count, 1023)

    def can_start(self, length, grant=(0, 0)):
        avail_frames = self.tx_frame_credits + grant[0]
        avail_rows = self.tx_row_credits + grant[1]
        return avail_frames >= 1 and avail_rows >= rows(length)

    # transmit path

    def xb_tx_frame(self, length):
        """A data frame taken on xb_tx."""
        self.tx_path.append(TxFrame(KIND_DATA, length))
        self.idle_count = 0

    def xb_address_frame(self, payload):
        """An address frame taken on xb_tx."""
        persist = parse_address_payload(payload)[2]
        self.tx_path.append(TxFrame(KIND_ADDRESS, len(payload), persist))

    def transmit(self, limit=None):
        """The transmit head takes frames in order while it can: it drops stale frames and
        frames the state does not allow, and sends the rest against credits. Returns the number
        of frames that left the head."""
        count = 0
        while self.tx_path and (limit is None or count < limit):
            head = self.tx_path[0]
            if head.stale or self.state in (CLOSED, OUT_PENDING, OUT_ABORT):
                self._unexpected()
            elif head.kind == KIND_ADDRESS:
                if self.state == IN_PENDING:
                    self.pending_persist = head.persist
                    self._send_frame(head)
                else:
                    self._unexpected()
            elif self.state == OPEN and self.can_start(head.length):
                self.tx_frame_credits -= 1
                self.tx_row_credits -= rows(head.length)
                self.idle_count = 0
                self._send_frame(head)
            else:
                break
            self.tx_path.pop(0)
            count += 1
            if self.close_after is not None:
                self.close_after -= 1
                if self.close_after == 0:
                    self._send_close()
                    self._close_with_request()
        return count

    def _send_frame(self, frame):
        self.to_phy.append(("frame", frame.kind, frame.length))
        self.tx_frames += 1

    def _mark_stale(self):
        for frame in self.tx_path:
            frame.stale = True

    # connections

    def _open(self, rate, persist):
        self.state = OPEN
        self.rate = rate
        self.persist = persist
        self.tx_frame_credits = 0
        self.tx_row_credits = 0
        self.idle_count = 0
        self.send_grant()

    def _close(self):
        self.state = CLOSED
        self.rate = 0
        self.persist = 0
        self.tx_frame_credits = 0
        self.tx_row_credits = 0
        self.outstanding_frames = 0
        self.outstanding_rows = 0
        self.idle_count = 0
        self.close_after = None

    def _close_with_request(self):
        """Close, then queue the CLOSE request, so that the grant held for it never goes out."""
        self._close()
        self._request(REQ_CLOSE)

    def _send_close(self):
        self.to_phy.append(("prim", PRIM_CLOSE, 0))

    def _unexpected(self):
        self.status |= STATUS_UNEXPECTED

    def phy_address_frame(self, payload, good=True):
        """An address frame from the phy; returns whether it is passed on."""
        if self.state == IN_PENDING:
            return False
        if self.state == OUT_ABORT:
            self.to_phy.append(("prim", PRIM_OPEN_REJECT, 0))
            return False
        if not good:
            self.status |= STATUS_CRC_ERROR
            self.crc_errors += 1
        elif self.state != CLOSED:
            self._unexpected()
        else:
            addr, rate, persist, awt = parse_address_payload(payload)
            self.pending_persist = persist
            self._request(REQ_OPEN, addr, rate, persist, awt)
            self.state = OUT_PENDING
        self._rx_enter(KIND_ADDRESS, len(payload))
        return True

    def response(self, kind, rate=0):
        if kind in (RSP_ACCEPT, RSP_INBOUND) and self.state in (CLOSED, OUT_PENDING, OUT_ABORT):
            self._mark_stale()
        if self.state == OUT_ABORT and kind in (RSP_ACCEPT, RSP_REJECT, RSP_INBOUND):
            if kind == RSP_ACCEPT:
                self._request(REQ_CLOSE)
            elif kind == RSP_INBOUND:
                self._request(REQ_REJECT)
            self.state = CLOSED
        elif kind == RSP_ACCEPT and self.state == OUT_PENDING:
            self.to_phy.append(("prim", PRIM_OPEN_ACCEPT, 0))
            self._open(rate, self.pending_persist)
        elif kind == RSP_REJECT and self.state == OUT_PENDING:
            self.to_phy.append(("prim", PRIM_OPEN_REJECT, 0))
            self.status |= STATUS_OPEN_REJECTED
            self.state = CLOSED
        elif kind == RSP_INBOUND and self.state in (CLOSED, OUT_PENDING):
            if self.state == OUT_PENDING:
                self.to_phy.append(("prim", PRIM_OPEN_REJECT, 1))
            self.pending_rate = rate
            self.state = IN_PENDING
        elif kind == RSP_INBOUND and self.close_after is not None:
            # Still sending the last frames of a closed connection, so the tile is busy.
            self._request(REQ_REJECT)
        elif kind == RSP_CLOSE and self.state == OPEN and self.close_after is None:
            if self.tx_path:
                self.close_after = len(self.tx_path)
            else:
                self._send_close()
                self._close_with_request()
        elif kind == RSP_CLOSE:
            pass
        else:
            self._unexpected()

    def phy_primitive(self, code, parameter=0):
        if code == PRIM_OPEN_ACCEPT and self.state == IN_PENDING:
            self._request(REQ_ACCEPT)
            self._open(self.pending_rate, self.pending_persist)
        elif code == PRIM_OPEN_REJECT and self.state == IN_PENDING:
            self._request(REQ_REJECT)
            self.state = CLOSED
        elif code in (PRIM_CLOSE, PRIM_BREAK) and self.state == OPEN:
            self._close_with_request()
        elif code in (PRIM_CLOSE, PRIM_BREAK) and self.state != OUT_PENDING:
            pass
        elif code in (PRIM_OPEN_ACCEPT, PRIM_OPEN_REJECT, PRIM_CLOSE, PRIM_BREAK):
            self._unexpected()
        elif code != PRIM_IDLE:
            self.status |= STATUS_MALFORMED

    def link_down(self):
        if self.state == OPEN:
            self._close_with_request()
        elif self.state == IN_PENDING:
            self._request(REQ_REJECT)
            self.state = CLOSED
        elif self.state == OUT_PENDING:
            self.state = OUT_ABORT

    def tick(self):
        """One tmr_tick; returns True when the idle timer closes the connection."""
        if self.state != OPEN or not self.persist or self.idle_limit == 0:
            return False
        self.idle_count += 1
        if self.idle_count < self.idle_limit:
            return False
        self._send_close()
        self._close_with_request()
        return True
