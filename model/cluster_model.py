from dataclasses import dataclass, field

import link_model as lm

TILES = 8
WEST_CHAIN = (3, 2, 1, 0)
EAST_CHAIN = (4, 5, 6, 7)

# CLUSTER REGISTERS

REG_CLUSTER_ID = 0x00
REG_ARB_CONTROL = 0x04
REG_CLUSTER_STATUS = 0x08
REG_CFG_COUNT = 0x0C

CFG_CRC_ERROR = 1 << 0
CFG_MALFORMED = 1 << 1
CHAIN_TIMEOUT = 1 << 2
CLUSTER_STATUS_MASK = 0x7


def chain_position(tile):
    """Chain side ('west' or 'east') and hop count of a tile."""
    if tile in WEST_CHAIN:
        return "west", WEST_CHAIN.index(tile)
    return "east", EAST_CHAIN.index(tile)


@dataclass
class ClusterRegisters:
    awt_enable: int = 1
    status: int = 0
    cfg_count: int = 0

    def read(self, address):
        if address == REG_CLUSTER_ID:
            return 0x4C430A00
        if address == REG_ARB_CONTROL:
            return self.awt_enable
        if address == REG_CLUSTER_STATUS:
            return self.status
        if address == REG_CFG_COUNT:
            return self.cfg_count & 0xFFFF
        return 0

    def write(self, address, wdata):
        if address == REG_ARB_CONTROL:
            self.awt_enable = wdata & 1
        elif address == REG_CLUSTER_STATUS:
            self.status &= ~(wdata & CLUSTER_STATUS_MASK)


# ARBITER

@dataclass
class Arbiter:
    """ACCEPT, REJECT and CLOSE requests go before any OPEN, OPEN requests by awt when
    awt_enable is 1, and ties in round-robin order after the last winner. The last winner
    is 7 after reset, so a first tie goes to tile 0."""
    last: int = TILES - 1

    def pick(self, requests, awt_enable):
        """requests: {tile: awt} for OPEN, {tile: None} for the other kinds."""
        def key(tile):
            awt = requests[tile]
            distance = (tile - self.last - 1) % TILES
            if awt is None:
                return (1, 0, -distance)
            return (0, awt if awt_enable else 0, -distance)
        winner = max(requests, key=key)
        self.last = winner
        return winner

    def order(self, requests, awt_enable):
        """Order of service when every request is pending at once."""
        pending = dict(requests)
        result = []
        while pending:
            winner = self.pick(pending, awt_enable)
            result.append(winner)
            del pending[winner]
        return result


# CONFIGURATION DECODER

def config_beats(write, address, wdata=0, tile=0, cluster=False):
    return [lm.config_packet(write, address, wdata, tile, cluster)]


def malformed_beats(kind="kind", write=0, address=0, wdata=0, tile=0, cluster=False):
    """A damaged request: a wrong kind, length, dword count or CRC, or two beats."""
    command = lm.config_command(write, address, tile, cluster)
    start = lm.start_dword(lm.KIND_CONFIG, 2)
    if kind == "kind":
        start = lm.start_dword(lm.KIND_DATA, 2)
    elif kind == "length":
        start = lm.start_dword(lm.KIND_CONFIG, 3)
    lanes = [start, command, wdata & lm.MASK32]
    lanes.append(lm.crc_dword(lanes))
    if kind == "crc":
        lanes[3] ^= 0x00010000
    beat = lm.Beat(lm.lanes_to_int(lanes), sof=True, eof=True, dwords=0)
    if kind == "dwords":
        beat.dwords = 3
    elif kind == "two_beats":
        second = lm.Beat(lm.lanes_to_int([0x11111111, 0x22222222, 0, 0]),
                         sof=False, eof=True, dwords=2)
        beat.eof = False
        return [beat, second]
    return [beat]


@dataclass
class ClusterModel:
    """Configuration port of the cluster: decoder, chains, tiles and cluster registers."""
    desc_depth: int = 8
    registers: ClusterRegisters = field(default_factory=ClusterRegisters)
    arbiter: Arbiter = field(default_factory=Arbiter)
    tiles: list = field(default_factory=list)

    def __post_init__(self):
        if not self.tiles:
            self.tiles = [lm.TileModel(desc_depth=self.desc_depth) for _ in range(TILES)]

    def _chain_access(self, tile, write, address, wdata):
        side, hop = chain_position(tile)
        chain = WEST_CHAIN if side == "west" else EAST_CHAIN
        request = lm.chain_request(hop, write, address, wdata)
        for position in chain:
            action, message = self.tiles[position].chain(request)
            if action == "respond":
                assert position == tile
                return sum(message[1 + index] << (8 * index) for index in range(4))
            request = message
        raise AssertionError("request fell off the chain")

    def config(self, beats):
        """Handles one request (a list of beats up to eof); returns the response beat."""
        first = beats[0]
        lanes = lm.int_to_lanes(first.data)
        command = lanes[1]
        error = None
        if len(beats) > 1 or not first.sof or not first.eof:
            error = CFG_MALFORMED
        elif first.err or lanes[3] != lm.crc_dword(lanes[:3]):
            error = CFG_CRC_ERROR
        elif lanes[0] != lm.start_dword(lm.KIND_CONFIG, 2) or first.dwords != 0:
            error = CFG_MALFORMED
        rdata = 0
        if error is None:
            write = (command >> 31) & 1
            address = command & 0xFF
            if (command >> 23) & 1:
                rdata = self.registers.read(address)
                if write:
                    self.registers.write(address, lanes[2])
            else:
                rdata = self._chain_access((command >> 24) & 7, write, address, lanes[2])
            if write:
                rdata = 0
        else:
            self.registers.status |= error
        response = lm.config_response(command, rdata, error is not None)
        self.registers.cfg_count += 1
        return response

