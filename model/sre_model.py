# Adrastea-SRE reference model

from collections import deque
from dataclasses import dataclass, field

CODEWORDS = 4
CODEWORD_BITS = 72
DATA_BITS = 64
WORD_BITS = CODEWORDS * CODEWORD_BITS
ADDRESS_MASK = (1 << 20) - 1
DATA_MASK = (1 << DATA_BITS) - 1
CODEWORD_MASK = (1 << CODEWORD_BITS) - 1

SETS = 128
WAYS = 4
RECORDS = 8
BUCKETS = 32
QUEUE_DEPTH = 64
LOG_ENTRIES = 256
COUNTER_LIMIT = 0xFFFF


# H matrix
def weight(value):
    return bin(value).count("1")


DATA_COLUMNS = tuple(
    [byte for byte in range(256) if weight(byte) == 3]
    + [byte for byte in range(256) if weight(byte) == 5][:8]
)
CHECK_COLUMNS = tuple(1 << k for k in range(8))
COLUMNS = DATA_COLUMNS + CHECK_COLUMNS
BIT_OF_COLUMN = {column: bit for bit, column in enumerate(COLUMNS)}


# Per-byte syndrome tables, nine byte lanes of a codeword
def _lane_table(lane):
    table = []
    for byte in range(256):
        value = 0
        for bit in range(8):
            if (byte >> bit) & 1:
                value ^= COLUMNS[8 * lane + bit]
        table.append(value)
    return table


_LANE_SYNDROME = [_lane_table(lane) for lane in range(9)]


def check_bits(data):
    syndrome_value = 0
    for lane in range(8):
        syndrome_value ^= _LANE_SYNDROME[lane][(data >> (8 * lane)) & 0xFF]
    return syndrome_value


def encode(data):
    data &= DATA_MASK
    return data | (check_bits(data) << DATA_BITS)


def syndrome(codeword):
    value = 0
    for lane in range(9):
        value ^= _LANE_SYNDROME[lane][(codeword >> (8 * lane)) & 0xFF]
    return value


def is_odd_column(value):
    return weight(value) % 2 == 1 and value in BIT_OF_COLUMN


def split_word(word):
    return [(word >> (CODEWORD_BITS * i)) & CODEWORD_MASK for i in range(CODEWORDS)]


def join_word(codewords):
    word = 0
    for i, codeword in enumerate(codewords):
        word |= (codeword & CODEWORD_MASK) << (CODEWORD_BITS * i)
    return word


def encode_word(data):
    return join_word([encode(data >> (DATA_BITS * i)) for i in range(CODEWORDS)])


def word_data(word):
    data = 0
    for i, codeword in enumerate(split_word(word)):
        data |= (codeword & DATA_MASK) << (DATA_BITS * i)
    return data


# Patch choice
CLEAN = "clean"
BY_PATCH = "corrected by the patch"
AT_RAW = "corrected at r"
SECOND_UPSET = "second upset"
UNCORRECTABLE = "uncorrectable"

CORRECTED_CHOICES = (BY_PATCH, AT_RAW, SECOND_UPSET)


def choose(raw, patch):
    """Return the choice and the chosen syndrome for raw syndrome and patch column."""
    if raw == 0:
        return CLEAN, 0
    if patch and raw ^ patch == 0:
        return BY_PATCH, 0
    if is_odd_column(raw):
        return AT_RAW, raw
    if patch and is_odd_column(raw ^ patch):
        return SECOND_UPSET, raw ^ patch
    return UNCORRECTABLE, raw


def correct(codeword, choice, raw, patch):
    if choice == BY_PATCH:
        return codeword ^ (1 << BIT_OF_COLUMN[patch])
    if choice == AT_RAW:
        return codeword ^ (1 << BIT_OF_COLUMN[raw])
    if choice == SECOND_UPSET:
        return codeword ^ (1 << BIT_OF_COLUMN[patch]) ^ (1 << BIT_OF_COLUMN[raw ^ patch])
    return codeword


def decode(codeword, patch=0):
    raw = syndrome(codeword)
    choice, chosen = choose(raw, patch)
    return choice, chosen, correct(codeword, choice, raw, patch)


# Log entry
KIND_CORRECTED = 0
KIND_SECOND_UPSET = 1
KIND_UNCORRECTABLE = 2
KIND_VERIFY_FAILED = 3
KIND_QUEUE_FULL = 4
KIND_SET_FULL = 5
KIND_QUEUE_CHECK = 6
KIND_PRIORITY = (6, 2, 3, 5, 4, 1, 0)


def pack_log_entry(address, mask, syndrome_value, kind, timestamp=0):
    return (
        (address & ADDRESS_MASK)
        | ((mask & 0xF) << 20)
        | ((syndrome_value & 0xFF) << 24)
        | ((kind & 0x7) << 32)
        | ((timestamp & 0xFFFFFFF) << 36)
    )


def unpack_log_entry(entry):
    return {
        "address": entry & ADDRESS_MASK,
        "mask": (entry >> 20) & 0xF,
        "syndrome": (entry >> 24) & 0xFF,
        "kind": (entry >> 32) & 0x7,
        "timestamp": entry >> 36,
    }


# Return sources
LIVE = "live"
SCRUB = "scrub"
REPAIR = "repair"
VERIFY = "verify"


@dataclass
class ShadowEntry:
    tag: int
    queued: bool = False
    scrub_pass: int = 0
    patches: list = field(default_factory=lambda: [0] * CODEWORDS)
    failed: list = field(default_factory=lambda: [False] * CODEWORDS)
    levels: list = field(default_factory=lambda: [0] * CODEWORDS)

    @property
    def valid(self):
        return True

    def copy(self):
        return ShadowEntry(self.tag, self.queued, self.scrub_pass, list(self.patches), list(self.failed),
                           list(self.levels))

    def is_empty(self):
        return not self.queued and not any(self.patches) and not any(self.levels)

    def pack(self):
        word = 1 | (int(self.queued) << 1) | ((self.scrub_pass & 1) << 2) | ((self.tag & 0x1FFF) << 3)
        for i in range(CODEWORDS):
            word |= (self.patches[i] & 0xFF) << (16 + 8 * i)
            word |= int(self.failed[i]) << (48 + i)
            word |= (self.levels[i] & 0x3) << (52 + 2 * i)
        return word | ((weight(word) & 1) << 63)


    @classmethod
    def unpack(cls, word):
        entry = cls((word >> 3) & 0x1FFF, bool((word >> 1) & 1), (word >> 2) & 1)
        for i in range(CODEWORDS):
            entry.patches[i] = (word >> (16 + 8 * i)) & 0xFF
            entry.failed[i] = bool((word >> (48 + i)) & 1)
            entry.levels[i] = (word >> (52 + 2 * i)) & 0x3
        return entry


@dataclass
class DamagedEntry:
    """Bank word of a shadow way that fails its parity check."""

    word: int

    @property
    def valid(self):
        return bool(self.word & 1)

    @property
    def tag(self):
        return (self.word >> 3) & 0x1FFF


@dataclass
class WayLookup:
    hit_way: object
    target_way: object
    corrupt: bool
    multi_hit: bool
    parity: bool
    free: bool


@dataclass
class ReturnResult:
    data: int
    corrected: bool
    poisoned: bool
    stored: int
    choices: list
    raw_syndromes: list
    chosen_syndromes: list
    new_mask: int
    failed_mask: int
    pushed: bool
    refused: bool
    set_full: bool
    log_entry: object


@dataclass
class Response:
    channel: int
    tag: int
    data: int
    corrected: bool
    poisoned: bool


class Device:
    """Device memory of one channel with soft upsets and stuck bits."""

    def __init__(self):
        self.words = {}
        self.stuck = {}

    def read(self, address):
        word = self.words.get(address, 0)
        for bit, level in self.stuck.get(address, {}).items():
            word = (word & ~(1 << bit)) | (level << bit)
        return word

    def write(self, address, word):
        self.words[address] = word

    def flip(self, address, bit):
        self.words[address] = self.words.get(address, 0) ^ (1 << bit)

    def stick(self, address, bit, level):
        self.stuck.setdefault(address, {})[bit] = level & 1

    def release(self, address, bit):
        self.stuck.get(address, {}).pop(bit, None)


COUNTERS = (
    ("CNT_CORRECTED", 0x20),
    ("CNT_UNCORRECTABLE", 0x24),
    ("CNT_REPEAT", 0x28),
    ("CNT_REPAIRED", 0x2C),
    ("CNT_FAILED", 0x30),
    ("CNT_CANCELLED", 0x34),
    ("CNT_QUEUE_DROP", 0x38),
    ("CNT_SET_DROP", 0x3C),
    ("CNT_QUEUE_CHECK", 0x40),
    ("CNT_RETURN_DROP", 0x44),
    ("CNT_LOG_LOST", 0x48),
    ("CNT_LOG_OVERFLOW", 0x4C),
    ("CNT_PARITY", 0x50),
)
CHANNEL_REGISTERS = dict(
    [
        ("CTRL", 0x00),
        ("SCRUB_INTERVAL", 0x04),
        ("SCRUB_ADDR", 0x08),
        ("LEVELS", 0x0C),
        ("LOG_WR_PTR", 0x10),
        ("LOG_RD_PTR", 0x14),
        ("LOG_DATA_LO", 0x18),
        ("LOG_DATA_HI", 0x1C),
    ]
    + list(COUNTERS)
)
GLOBAL_REGISTERS = {"ID": 0x000, "STATUS": 0x004, "IRQ_STATUS": 0x008, "IRQ_ENABLE": 0x00C, "TIMESTAMP": 0x010}
BLOCK_ID = 0x53524501


def channel_base(channel):
    return 0x100 + 0x100 * channel


def register_address(name, channel=None):
    if name in GLOBAL_REGISTERS:
        return GLOBAL_REGISTERS[name]
    return channel_base(channel) + CHANNEL_REGISTERS[name]


class Channel:
    """One channel at transaction level: shadow, repair queue, error log, counters and device."""

    def __init__(self, index):
        self.index = index
        self.device = Device()
        self.control = 0x1
        self.scrub_interval = 0x0100
        self.scrub_address = 0
        self.scrub_pass = 0
        self.shadow = [[None] * WAYS for _ in range(SETS)]
        self.records = []
        self.marked = [False] * SETS
        self.mark_open = [False] * BUCKETS
        self.outstanding = [0] * BUCKETS
        self.queue = deque()
        self.log = [0] * LOG_ENTRIES
        self.log_write = 0
        self.log_read = 0
        self.log_unread = 0
        self.log_held = 0
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.irq_lost = False
        self.irq_uncorrectable = False
        self.irq_failed = False
        self.last_set_full = None
        self.timestamp = 0
        self.log_trace = []
        self.allocation_trace = []

    @property
    def repair_enabled(self):
        return bool(self.control & 1)

    @property
    def scrub_enabled(self):
        return bool(self.control & 2)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)

    # Shadow access
    def find_entry(self, address):
        found = self.look_up(address)
        if found.hit_way is None:
            return None, None
        return found.hit_way, self.shadow[address % SETS][found.hit_way]

    def look_up(self, address):
        """Match a word in its set on valid and tag, as the way check does."""
        ways = self.shadow[address % SETS]
        tag = address >> 7
        matching = [w for w, e in enumerate(ways) if e is not None and e.valid and e.tag == tag]
        damaged = [w for w in matching if isinstance(ways[w], DamagedEntry)]
        free = [w for w, e in enumerate(ways) if e is None or isinstance(e, DamagedEntry)]
        multi_hit = len(matching) > 1
        corrupt = multi_hit or bool(damaged)
        if damaged:
            target = damaged[0]
        elif matching:
            target = matching[0]
        else:
            target = free[0] if free else None
        parity = multi_hit or any(isinstance(e, DamagedEntry) for e in ways)
        return WayLookup(
            hit_way=None if corrupt or not matching else matching[0],
            target_way=target,
            corrupt=corrupt,
            multi_hit=multi_hit,
            parity=parity,
            free=bool(free) and not multi_hit,
        )

    def flip_shadow(self, address, way, bit):
        """Flip one bit of a shadow bank word, as an upset in the bank would."""
        ways = self.shadow[address % SETS]
        entry = ways[way]
        if entry is None:
            word = 0
        elif isinstance(entry, DamagedEntry):
            word = entry.word
        else:
            word = entry.pack()
        word ^= 1 << bit
        if weight(word) & 1:
            ways[way] = DamagedEntry(word)
        elif word & 1:
            ways[way] = ShadowEntry.unpack(word)
        else:
            ways[way] = None

    # Error log
    def write_log(self, entry):
        self.log[self.log_write] = entry
        self.log_write = (self.log_write + 1) % LOG_ENTRIES
        if self.log_unread == LOG_ENTRIES:
            self.log_read = (self.log_read + 1) % LOG_ENTRIES
            self.count("CNT_LOG_OVERFLOW")
        else:
            self.log_unread += 1
        self.log_trace.append(unpack_log_entry(entry))

    def has_pending(self, entry):
        return isinstance(entry, ShadowEntry) and any(p and not f for p, f in zip(entry.patches, entry.failed))

    def set_pending(self, address):
        return any(self.has_pending(entry) for entry in self.shadow[address % SETS])

    # Updated words
    # A record closes when its bucket has no read outstanding and is settled in the next cycle without a return.
    # Reads return at once here, so every record held is open and a closed one is settled at the update.
    def is_recorded(self, address):
        return address in self.records or self.marked[address % SETS]

    def is_open(self, address):
        return address in self.records or (self.marked[address % SETS] and self.mark_open[address % BUCKETS])

    def record_update(self, address):
        bucket = address % BUCKETS
        if address in self.records:
            return

        # Settle a closed record at once
        # With every record open, the update marks its set closed instead.
        if not self.outstanding[bucket]:
            if not self.set_pending(address):
                return
            if len(self.records) < RECORDS:
                self.settle(address)
            else:
                self.marked[address % SETS] = True
            return

        if len(self.records) < RECORDS:
            self.records.append(address)
        else:
            self.marked[address % SETS] = True
            self.mark_open[bucket] = True

    def settle(self, address):
        # Pass the word as a clean read that answers, logs and counts nothing
        found = self.look_up(address)
        ways = self.shadow[address % SETS]
        if found.hit_way is not None:
            entry = ways[found.hit_way].copy()
            entry.patches = [patch if failed else 0 for patch, failed in zip(entry.patches, entry.failed)]
            ways[found.hit_way] = None if entry.is_empty() else entry
        if found.multi_hit:
            ways[found.target_way] = None

        # End a closed mark once no word of the set holds a pending patch
        if self.marked[address % SETS] and not self.mark_open[address % BUCKETS] and not self.set_pending(address):
            self.marked[address % SETS] = False

    def close_bucket(self, bucket):
        self.outstanding[bucket] = 0
        self.mark_open[bucket] = False
        for address in [word for word in self.records if word % BUCKETS == bucket]:
            self.records.remove(address)
            self.settle(address)

    # Return decisions
    def handle_return(self, address, raw_word, source, return_pass=0, before_update=False, before_reset=False):
        # Drop a repair or verify read taken before the last core reset, as no hazard entry waits for it
        if before_reset and source in (REPAIR, VERIFY):
            self.count("CNT_RETURN_DROP")
            return None

        # A corrupt entry (a parity error, or the word in two ways) reads as a free way
        found = self.look_up(address)
        way = found.hit_way
        hit = self.shadow[address % SETS][way] if way is not None else None
        entry = hit.copy() if hit is not None else ShadowEntry(address >> 7)
        was_queued = entry.queued
        queued = was_queued and source != VERIFY

        # Place the return against the updates of its word
        # A read older than an update of its own word was outstanding at the update, so the word is recorded here.
        # A read taken before the last core reset is not counted and may hold data older than any later update.
        bucket = address % BUCKETS
        was_outstanding = before_update and not before_reset
        if was_outstanding:
            self.outstanding[bucket] = max(self.outstanding[bucket], 1)
            self.record_update(address)
        current = source in (REPAIR, VERIFY) and not before_update
        recorded = self.is_recorded(address)
        still_open = self.is_open(address)
        older = before_reset or before_update or (still_open and not current)
        newer = recorded and not older
        store = not before_reset
        others_pending = any(self.has_pending(e) for w, e in enumerate(self.shadow[address % SETS]) if w != way)

        codewords = split_word(raw_word)
        choices, raws, chosen, fixed = [], [], [], []
        new_mask = failed_mask = 0
        push_wanted = False
        patch_stored = False
        for i, codeword in enumerate(codewords):
            raw = syndrome(codeword)
            patch = entry.patches[i]

            # Decide a stale patch's codeword without it, unless a newer return finds the raw syndrome's own bit
            if (older or newer) and patch and not entry.failed[i] and (raw != patch or older):
                patch = 0
                entry.patches[i] = 0
            choice, picked = choose(raw, patch)
            choices.append(choice)
            raws.append(raw)
            chosen.append(picked)
            fixed.append(correct(codeword, choice, raw, patch))

            if choice == CLEAN:
                if patch and not entry.failed[i]:
                    entry.patches[i] = 0
                severity = 0
            elif choice == BY_PATCH:
                # Set the failed bit before the push decision, so that a stuck bit is not queued again
                if not entry.failed[i]:
                    if source == VERIFY:
                        entry.failed[i] = True
                        failed_mask |= 1 << i
                    else:
                        push_wanted = True
                severity = 1
            elif choice == AT_RAW:
                entry.patches[i] = raw
                entry.failed[i] = False
                patch_stored = True
                push_wanted = True
                severity = 1
            elif choice == SECOND_UPSET:
                # A verify read still needs the patch, so the round ends here
                if source != VERIFY:
                    push_wanted = True
                elif not entry.failed[i]:
                    entry.failed[i] = True
                    failed_mask |= 1 << i
                severity = 2
            else:
                severity = 2

            if severity > entry.levels[i]:
                new_mask |= 1 << i
                entry.levels[i] = severity
            elif severity == 0:
                entry.levels[i] = 0

        # Find or allocate the way
        # A word found in two ways keeps no entry, so neither allocates nor fills the set.
        set_full = False
        if store and way is None and (patch_stored or new_mask) and not found.multi_hit:
            if found.free:
                way = found.target_way
                self.allocation_trace.append((address, way))
            else:
                set_full = True

        # Push into the repair queue
        # A word in a full set is not pushed, because it has no entry to hold the queued bit
        pushed = refused = False
        repush = source == SCRUB and was_queued and entry.scrub_pass != return_pass
        if store and way is not None and ((push_wanted and not queued) or repush):
            if len(self.queue) < QUEUE_DEPTH:
                self.queue.append((address, True))
                queued = True
                entry.scrub_pass = self.scrub_pass
                pushed = True
            else:
                refused = True
                self.count("CNT_QUEUE_DROP")
        entry.queued = queued

        if store and way is not None:
            self.shadow[address % SETS][way] = None if entry.is_empty() else entry

        # Clear one way of a word found twice, a damaged one first
        if store and found.multi_hit:
            self.shadow[address % SETS][found.target_way] = None

        # End the closed mark of a newer return
        # A repair or verify read with no update after it is newer, but leaves an open record or mark open.
        if newer and not still_open and not others_pending:
            self.marked[address % SETS] = False

        # Close the bucket at the return of its last outstanding read
        if was_outstanding:
            self.outstanding[bucket] -= 1
            if not self.outstanding[bucket]:
                self.close_bucket(bucket)

        # Count the return
        corrected = any(choice in CORRECTED_CHOICES for choice in choices)
        poisoned = any(choice == UNCORRECTABLE for choice in choices)
        if corrected:
            self.count("CNT_CORRECTED")
        if poisoned:
            self.count("CNT_UNCORRECTABLE")
            self.irq_uncorrectable = True
        if any(choice != CLEAN for choice in choices) and not new_mask:
            self.count("CNT_REPEAT")
        if set_full:
            self.count("CNT_SET_DROP")
        if found.parity:
            self.count("CNT_PARITY")
        if source == VERIFY:
            if failed_mask:
                self.count("CNT_FAILED")
                self.irq_failed = True
            else:
                self.count("CNT_REPAIRED")

        # Build the log event
        kinds = set()
        new_choices = [choices[i] for i in range(CODEWORDS) if (new_mask >> i) & 1]
        if UNCORRECTABLE in new_choices:
            kinds.add(KIND_UNCORRECTABLE)
        if failed_mask:
            kinds.add(KIND_VERIFY_FAILED)
        if set_full:
            kinds.add(KIND_SET_FULL)
        if refused and new_mask:
            kinds.add(KIND_QUEUE_FULL)
        if SECOND_UPSET in new_choices:
            kinds.add(KIND_SECOND_UPSET)
        if new_mask:
            kinds.add(KIND_CORRECTED)

        # Drop the whole entry of a set-full repeat for the same address, whatever its kind
        log_entry = None
        repeated_set_full = set_full and address == self.last_set_full
        if kinds and not repeated_set_full:
            if set_full:
                self.last_set_full = address
            kind = next(k for k in KIND_PRIORITY if k in kinds)
            mask = new_mask | failed_mask
            lowest = (mask & -mask).bit_length() - 1
            log_entry = pack_log_entry(address, mask, raws[lowest], kind, self.timestamp)
            self.write_log(log_entry)

        stored = join_word(fixed)
        return ReturnResult(
            data=word_data(stored),
            corrected=corrected,
            poisoned=poisoned,
            stored=stored,
            choices=choices,
            raw_syndromes=raws,
            chosen_syndromes=chosen,
            new_mask=new_mask,
            failed_mask=failed_mask,
            pushed=pushed,
            refused=refused,
            set_full=set_full,
            log_entry=log_entry,
        )

    # Lookup requests
    def lookup_write(self, address, data, outstanding=0):
        # Hold the bucket open for the reads taken before the update that have not returned
        address &= ADDRESS_MASK
        bucket = address % BUCKETS
        self.outstanding[bucket] = max(self.outstanding[bucket], int(outstanding))
        self.device.write(address, encode_word(data))
        self.record_update(address)

    def lookup_read(self, address, tag):
        address &= ADDRESS_MASK
        result = self.handle_return(address, self.device.read(address), LIVE)
        return Response(self.index, tag & 0xFFF, result.data, result.corrected, result.poisoned)

    # Repair
    def repair_next(self):
        address, intact = self.queue.popleft()
        if not intact:
            self.count("CNT_QUEUE_CHECK")
            self.write_log(pack_log_entry(address, 0, 0, KIND_QUEUE_CHECK, self.timestamp))
            return
        repair_read = self.handle_return(address, self.device.read(address), REPAIR)
        self.device.write(address, repair_read.stored)
        self.handle_return(address, self.device.read(address), VERIFY)

    def drain(self):
        self.log_trace = []
        self.allocation_trace = []
        while self.repair_enabled and self.queue:
            self.repair_next()
        return list(self.log_trace), list(self.allocation_trace)

    def corrupt_queue_word(self, position):
        address, _ = self.queue[position]
        self.queue[position] = (address, False)

    # Scrub
    def scrub(self, reads):
        return [self.scrub_read() for _ in range(reads if self.scrub_enabled else 0)]

    def scrub_read(self):
        address = self.scrub_address
        issued_pass = self.scrub_pass
        self.scrub_address = (address + 1) & ADDRESS_MASK
        if self.scrub_address == 0:
            self.scrub_pass ^= 1
        return self.handle_return(address, self.device.read(address), SCRUB, issued_pass)

    # Registers
    def read_register(self, offset):
        if offset == 0x00:
            return self.control & 0x3
        if offset == 0x04:
            return self.scrub_interval
        if offset == 0x08:
            return self.scrub_address | (self.scrub_pass << 31)
        if offset == 0x0C:
            return len(self.queue)
        if offset == 0x10:
            return self.log_write | (self.log_unread << 8)
        if offset == 0x14:
            return self.log_read
        if offset == 0x18:
            entry = self.log[self.log_read]
            self.log_held = entry >> 32
            return entry & 0xFFFFFFFF
        if offset == 0x1C:
            self.log_read = (self.log_read + 1) % LOG_ENTRIES
            self.log_unread = max(self.log_unread - 1, 0)
            return self.log_held
        for name, counter_offset in COUNTERS:
            if offset == counter_offset:
                return self.counters[name]
        return 0

    def write_register(self, offset, value):
        if offset == 0x00:
            self.control = value & 0x3
        elif offset == 0x04:
            self.scrub_interval = value & 0xFFFF
        elif offset == 0x08:
            self.scrub_address = value & ADDRESS_MASK
        elif offset == 0x14:
            self.log_read = value & 0xFF
        for name, counter_offset in COUNTERS:
            if offset == counter_offset:
                self.counters[name] = 0


class Block:
    """Both channels and the global registers as seen over APB."""

    def __init__(self):
        self.channels = [Channel(0), Channel(1)]
        self.irq_enable = 0x3F
        self.timestamp = 0

    @property
    def irq_status(self):
        status = 0
        for n, channel in enumerate(self.channels):
            status |= (int(channel.irq_lost) << n) | (int(channel.irq_uncorrectable) << (2 + n))
            status |= int(channel.irq_failed) << (4 + n)
        return status

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def apb_read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return BLOCK_ID
        if address == 0x004:
            return 0x3
        if address == 0x008:
            return self.irq_status
        if address == 0x00C:
            return self.irq_enable
        if address == 0x010:
            return self.timestamp
        if 0x100 <= address < 0x300:
            return self.channels[(address >> 8) - 1].read_register(address & 0xFF)
        return 0

    def apb_write(self, address, value):
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address == 0x008:
            for n, channel in enumerate(self.channels):
                if (value >> n) & 1:
                    channel.irq_lost = False
                if (value >> (2 + n)) & 1:
                    channel.irq_uncorrectable = False
                if (value >> (4 + n)) & 1:
                    channel.irq_failed = False
        elif address == 0x00C:
            self.irq_enable = value & 0x3F
        elif 0x100 <= address < 0x300:
            self.channels[(address >> 8) - 1].write_register(address & 0xFF, value)
