from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

# CLASSES, HEADER SOURCES, PAYLOAD OPERATIONS
P, NP, CPL = 0, 1, 2
CLASS_NAMES = ("P", "NP", "Cpl")
HSRC_LITERAL, HSRC_DICTIONARY, HSRC_PREVIOUS = 0, 1, 2
POP_NONE, POP_LITERAL, POP_FILL, POP_COPY = 0, 1, 2, 3

HISTORY_DW = 2048
MIN_COPY_GAP = 64
MAX_PLEN = 128
MAX_NP_DW = 12
DW_PER_BEAT = 8
LANES = 16
ENDS_PER_BEAT = 2


# CRC FUNCTIONS
# PCI Express LCRC and DLLP CRC. Byte 0 of a DW is bits 31:24, each byte goes in from bit 0, and the
# complemented remainder is stored with the bits of each byte reversed.

def _crc_bytes(crc, data, poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for byte in data:
        for bit in range(8):
            feedback = bool(crc & top) ^ ((byte >> bit) & 1)
            crc = ((crc << 1) & mask) ^ (poly if feedback else 0)
    return crc


def _dw_bytes(dw):
    return [(dw >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def _reverse_each_byte(value, count):
    result = 0
    for k in range(count):
        byte = (value >> (8 * k)) & 0xFF
        result |= int(format(byte, "08b")[::-1], 2) << (8 * k)
    return result


def crc32_dw(crc, dw):
    """Feed one DW, byte 0 first and bit 0 of each byte first, into an LCRC remainder."""
    return _crc_bytes(crc, _dw_bytes(dw), 0x04C11DB7, 32)


def lcrc(seq, tlp_dws):
    """LCRC DW of a TLP with sequence number seq, over the 16-bit field {4'b0, seq} and the TLP."""
    crc = _crc_bytes(MASK32, [(seq >> 8) & 0xF, seq & 0xFF], 0x04C11DB7, 32)
    for dw in tlp_dws:
        crc = crc32_dw(crc, dw)
    return _reverse_each_byte(crc ^ MASK32, 4)


def dllp_crc(body):
    """CRC field of a 32-bit DLLP body, rx_data[47:32] with byte 0 in [47:40]."""
    crc = _crc_bytes(0xFFFF, _dw_bytes(body), 0x100B, 16)
    return _reverse_each_byte(crc ^ 0xFFFF, 2)


# DLLPS

def dllp(body):
    """rx_data value of a DLLP with a good CRC."""
    return (dllp_crc(body) << 32) | (body & MASK32)


def dllp_ack(seq):
    return dllp(seq & 0xFFF)


def dllp_nak(seq):
    return dllp((0x10 << 24) | (seq & 0xFFF))


def dllp_update_fc(cls, hdr, data):
    kind = (0x80, 0x90, 0xA0)[cls]
    return dllp((kind << 24) | ((hdr & 0xFF) << 14) | (data & 0xFFF))


# FRAMING

def framed_token(flen, seq):
    return (0xF0 << 24) | ((flen & 0x7FF) << 12) | (seq & 0xFFF)


def frame(seq, tlp_dws):
    """Token, TLP DWs and LCRC of one framed TLP."""
    return [framed_token(len(tlp_dws) + 2, seq)] + list(tlp_dws) + [lcrc(seq, tlp_dws)]


# CREDIT ARITHMETIC

def credit_passes(limit, consumed, need, width):
    modulus = 1 << width
    return (limit - (consumed + need)) % modulus <= modulus // 2


def data_credits(payload_dw):
    return (payload_dw + 3) // 4


# HEADERS

def header_dws(header):
    """3 or 4, from Fmt bit 0 of DW 0."""
    return 4 if (header[0] >> 29) & 1 else 3


def header_length(header):
    return header[0] & 0x3FF


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def apply_deltas(header, cls, addr_delta, tag_delta):
    header = list(header)
    if cls == CPL:
        tag = ((header[2] >> 8) + tag_delta) & 0xFF
        header[2] = (header[2] & ~0xFF00 & MASK32) | (tag << 8)
        return header
    tag = ((header[1] >> 8) + tag_delta) & 0xFF
    header[1] = (header[1] & ~0xFF00 & MASK32) | (tag << 8)
    if header_dws(header) == 4:
        address = (header[2] << 30) | (header[3] >> 2)
        address = (address + addr_delta) & ((1 << 62) - 1)
        header[2] = address >> 30
        header[3] = ((address & ((1 << 30) - 1)) << 2) | (header[3] & 3)
    else:
        address = (header[2] >> 2) + addr_delta
        header[2] = ((address & ((1 << 30) - 1)) << 2) | (header[2] & 3)
    return header


def set_length(header, length):
    header = list(header)
    header[0] = (header[0] & ~0x3FF & MASK32) | (length & 0x3FF)
    return header


# RECORDS

@dataclass
class Record:
    cls: int = P
    hsrc: int = HSRC_LITERAL
    pop: int = POP_NONE
    dwr: int = 0
    dlt: int = 0
    idx: int = 0
    ts_delta: int = 0
    header: list = field(default_factory=lambda: [0, 0, 0, 0])
    addr_delta: int = 0
    tag_delta: int = 0
    len_delta: int = 0
    plen: int = 0
    cdist: int = 0
    data: list = field(default_factory=list)
    length: int = None     # LEN field when it is to differ from the computed one
    raw_token: int = None  # token DW as given, for reserved field values

    def computed_length(self):
        length = 2
        if self.hsrc == HSRC_LITERAL:
            length += 4
        length += self.dlt
        if self.pop != POP_NONE:
            length += 1
            if self.pop == POP_LITERAL:
                length += len(self.data)
            elif self.pop == POP_FILL:
                length += 1
        return length

    def encode(self):
        if self.raw_token is not None:
            token = self.raw_token
            length = token & 0xFFFF
        else:
            length = self.computed_length() if self.length is None else self.length
            token = (length & 0xFFFF) | (self.hsrc << 16) | (self.cls << 18) \
                | (self.pop << 20) | (self.dwr << 22) | (self.dlt << 23) | (self.idx << 24)
        dws = [token, self.ts_delta & MASK32]
        if self.hsrc == HSRC_LITERAL:
            dws += [dw & MASK32 for dw in self.header]
        if self.dlt:
            dws.append((self.addr_delta & 0xFFFF) | ((self.tag_delta & 0xFF) << 16)
                       | ((self.len_delta & 0xFF) << 24))
        if self.pop != POP_NONE:
            dws.append((self.plen & 0xFF) | ((self.cdist & 0x7FF) << 8))
            if self.pop in (POP_LITERAL, POP_FILL):
                dws += [dw & MASK32 for dw in self.data]
        # A skipped record still occupies exactly LEN DWs of the stream.
        dws = dws[:length]
        dws += [0x5A5A0000 | k for k in range(length - len(dws))]
        return dws


def parse_record(dws, position):
    """Fields of the record whose token is dws[position]; reads past LEN are allowed."""
    def read(offset):
        index = position + offset
        return dws[index] if index < len(dws) else 0

    token = read(0)
    record = Record()
    record.length = token & 0xFFFF
    record.hsrc = (token >> 16) & 3
    record.cls = (token >> 18) & 3
    record.pop = (token >> 20) & 3
    record.dwr = (token >> 22) & 1
    record.dlt = (token >> 23) & 1
    record.idx = (token >> 24) & 0xFF
    offset = 1
    record.ts_delta = read(offset)
    offset += 1
    if record.hsrc == HSRC_LITERAL:
        record.header = [read(offset + k) for k in range(4)]
        offset += 4
    if record.dlt:
        delta = read(offset)
        record.addr_delta = _signed(delta, 16)
        record.tag_delta = (delta >> 16) & 0xFF
        record.len_delta = _signed(delta >> 24, 8)
        offset += 1
    if record.pop != POP_NONE:
        descriptor = read(offset)
        record.plen = descriptor & 0xFF
        record.cdist = (descriptor >> 8) & 0x7FF
        offset += 1
        if record.pop == POP_LITERAL:
            record.data = [read(offset + k) for k in range(record.plen)]
        elif record.pop == POP_FILL:
            record.data = [read(offset)]
    return record


def beats_to_dws(beats):
    """Flatten (tdata_dws, tkeep, tlast) beats into DWs and capture ends."""
    dws = []
    ends = []
    for data, keep, last in beats:
        data = list(data) + [0] * (DW_PER_BEAT - len(data))
        for k in range(DW_PER_BEAT):
            byte_keep = (keep >> (4 * k)) & 0xF
            mask = 0
            for b in range(4):
                if byte_keep >> b & 1:
                    mask |= 0xFF << (8 * b)
            dws.append(data[k] & mask)
        if last:
            ends.append(len(dws))
    return dws, ends


def split_records(beats):
    """Records of a beat stream in order, as (position, record).

    The rest of a beat with tlast is padding, so the pad rule covers it.
    """
    dws, _ = beats_to_dws(beats)
    records = []
    position = 0
    while position < len(dws):
        if dws[position] & 0xFFFF == 0:
            position = (position // DW_PER_BEAT + 1) * DW_PER_BEAT
            continue
        record = parse_record(dws, position)
        records.append((position, record))
        position += record.length
    return records


# BLOCK STATE

@dataclass
class Tlp:
    cls: int
    dws: list
    rtime: int
    record: int
    plen: int

    @property
    def h4(self):
        return header_dws(self.dws) == 4


class Model:
    """State of the core side: dictionary, previous headers, history, accumulator."""

    def __init__(self, ratio=0x10000):
        self.ratio = ratio
        self.dictionary = [None] * 256
        self.previous = [[0, 0, 0, 0] for _ in range(3)]
        self.history = []
        self.accumulator = 0
        self.records = 0
        self.errors = 0

    def format_error(self, record):
        """Reason the record is skipped, or None."""
        if record.length != record.computed_length():
            return "LEN"
        if record.hsrc == 3 or record.cls == 3:
            return "reserved"
        if record.dwr and record.hsrc != HSRC_LITERAL:
            return "DWR"
        if record.pop != POP_NONE and not 1 <= record.plen <= MAX_PLEN:
            return "PLEN"
        if record.pop == POP_COPY and not record.plen + MIN_COPY_GAP <= record.cdist <= HISTORY_DW - 1:
            return "CDIST"
        if record.cls == NP:
            base = self.base_header(record)
            payload = record.plen if record.pop != POP_NONE else 0
            if base is not None and header_dws(base) + payload > MAX_NP_DW:
                return "NP length"
        return None

    def base_header(self, record):
        if record.hsrc == HSRC_LITERAL:
            return list(record.header)
        if record.hsrc == HSRC_DICTIONARY:
            return self.dictionary[record.idx]
        return list(self.previous[record.cls])

    def payload(self, record):
        if record.pop == POP_LITERAL:
            return list(record.data)
        if record.pop == POP_FILL:
            return [record.data[0]] * record.plen
        if record.pop == POP_COPY:
            if record.cdist > len(self.history):
                raise ValueError("copy reaches before the history")
            start = len(self.history) - record.cdist
            return self.history[start:start + record.plen]
        return []

    def process(self, record):
        """Apply one record; returns a Tlp, or None for a skipped record."""
        index = self.records
        self.records += 1
        reason = self.format_error(record)
        if reason is not None:
            self.errors += 1
            return None
        base = self.base_header(record)
        if base is None:
            raise ValueError("record reads a dictionary entry that was never written")
        header = list(base)
        if record.dlt:
            header = apply_deltas(header, record.cls, record.addr_delta, record.tag_delta)
        if record.pop != POP_NONE:
            header = set_length(header, record.plen)
        else:
            delta = record.len_delta if record.dlt else 0
            header = set_length(header, header_length(base) + delta)
        self.previous[record.cls] = list(header)
        if record.dwr:
            self.dictionary[record.idx] = list(record.header)
        payload = self.payload(record)
        self.history = (self.history + payload)[-HISTORY_DW:]
        self.accumulator = (self.accumulator + (record.ts_delta & MASK32) * self.ratio) & MASK64
        rtime = (self.accumulator >> 16) & MASK48
        return Tlp(record.cls, header[:header_dws(header)] + payload, rtime, index, len(payload))

    def flush(self):
        self.accumulator = 0
