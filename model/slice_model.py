# ---------------------------------------------------------------------------
# slice_model.py  Port slice: stamper, verifier, replay and egress
# ---------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field as dataclass_field

import fixmsg
from descriptors import (HostRxUser, TcpTxUser, KIND_INBOUND, KIND_REFERRAL, STATUS_EXPECTED,
                         STATUS_HIGH, STATUS_LOW, STATUS_NO_SEQ, REASON_BELOW_RING, REASON_NO_MESSAGE,
                         REASON_OVERWRITTEN, REASON_WINDOW, REFERRAL_BYTES, referral_data)
from store import (RingStore, MessageIndex, IndexEntry, MARGIN_BYTES, GRANT_MARGIN_BYTES, PROTECT_MARGIN_BYTES, MAX_MESSAGE,
                   RING_BYTES, INDEX_DEPTH, pos_distance, entry_distance)

SESSIONS = 64
POSSDUP_INSERT = 34
GAP_FILL_SUFFIX = 101

COUNTER_NAMES = ("MSG_STAMPED", "MSG_VERIFIED", "SEQ_ERRORS", "RESEND_REQUESTS", "REFERRALS",
                 "GAP_FILLS", "RESENT")


class ModelError(Exception):
    pass


@dataclass
class LiveMessage:
    session: int
    data: bytearray
    user: TcpTxUser
    entry: object = None
    start: int = 0
    discard_en: bool = True
    sent_update_en: bool = True


@dataclass
class Request:
    session: int
    begin: int
    end: int


@dataclass
class Engine:
    number: int
    request: object = None
    process: object = None
    discarded: dict = dataclass_field(default_factory=dict)
    first_sent: set = dataclass_field(default_factory=set)

    @property
    def busy(self):
        return self.process is not None

    def protected(self, index):
        """Oldest discarded message not yet sent, as (entry, start), or None."""
        if not self.discarded:
            return None
        oldest = min(self.discarded, key=lambda entry: entry_distance(entry, index.tail))
        return oldest, self.discarded[oldest]


class StickyFlag:
    """Below-ring flag: a set and a clear in one cycle leave it set."""

    def __init__(self):
        self.value = 0

    def cycle(self, set_pulse, clear_pulse):
        self.value = 1 if set_pulse else (0 if clear_pulse else self.value)


class SliceModel:

    def __init__(self, number, top, num_replay=3):
        self.number = number
        self.top = top
        self.num_replay = num_replay
        self.outbound = [None] * SESSIONS
        self.inbound = [None] * SESSIONS
        self.below_ring = StickyFlag()
        self.tcp_tx = []
        self.host_rx = []
        self.core_reset()

    # ---------------------------------------------------------------------
    # Resets
    # ---------------------------------------------------------------------

    def core_reset(self):
        # Session counters are memories and keep their values
        self.ring = RingStore()
        self.ring.reset()
        self.index = MessageIndex(SESSIONS)
        self.live = deque()
        self.queue = deque()
        self.engines = [Engine(number) for number in range(self.num_replay)]
        self.hold = {}
        self.egress_entry = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def ring_reset(self):
        self.below_ring.value = 0

    @property
    def revision_b(self):
        return self.top.revision == "B"

    # ---------------------------------------------------------------------
    # Stamper
    # ---------------------------------------------------------------------

    def protect_ok(self):
        for engine in self.engines:
            protected = engine.protected(self.index)
            if protected is None:
                continue
            entry, start = protected
            if pos_distance(self.ring.wr_pos + MAX_MESSAGE + PROTECT_MARGIN_BYTES, start) > RING_BYTES:
                return False
            if entry_distance(self.index.head_alloc, entry) >= INDEX_DEPTH - 1:
                return False
        return True

    def counter_set(self, session, outbound, inbound):
        if not self.top.time_valid or not self.protect_ok():
            return False
        self.outbound[session] = outbound % fixmsg.SEQ_MODULUS
        self.inbound[session] = inbound % fixmsg.SEQ_MODULUS
        self.index.set_mark(session)
        return True

    def stamp(self, host_user, data):
        """One outbound message; False while host_tx_tready would be low."""
        if not self.top.time_valid or not self.protect_ok():
            return False
        session = host_user.session & 0x3F
        number = self.outbound[session]
        if number is None:
            raise ModelError("session %d stamped before its counter was set" % session)
        self.counters["MSG_STAMPED"] += 1
        data = bytearray(data)
        user = TcpTxUser(session=session, length=len(data), admin=host_user.admin,
                         prestamped=host_user.prestamped, seq_bcd=fixmsg.to_bcd(number))

        # Revision B passes a pre-stamped message untouched, unstored and unindexed
        if self.revision_b and host_user.prestamped:
            self.live.append(LiveMessage(session, data, user, discard_en=False, sent_update_en=False))
            return True

        self.outbound[session] = (number + 1) % fixmsg.SEQ_MODULUS
        old_slots = (data[host_user.seq_slot:host_user.seq_slot + fixmsg.SEQ_DIGITS]
                     + data[host_user.time_slot:host_user.time_slot + fixmsg.TIME_CHARS])
        data[host_user.seq_slot:host_user.seq_slot + fixmsg.SEQ_DIGITS] = fixmsg.seq_digits(number)
        data[host_user.time_slot:host_user.time_slot + fixmsg.TIME_CHARS] = self.top.sending_time()
        new_slots = (data[host_user.seq_slot:host_user.seq_slot + fixmsg.SEQ_DIGITS]
                     + data[host_user.time_slot:host_user.time_slot + fixmsg.TIME_CHARS])
        # A message too short to hold both slots keeps its CheckSum
        if len(data) >= fixmsg.CHECKSUM_MIN_LENGTH:
            offset = fixmsg.checksum_field_offset(len(data))
            checksum = fixmsg.read_decimal(data, offset, 3) + sum(new_slots) - sum(old_slots)
            fixmsg.write_checksum(data, checksum)

        start = self.ring.write(data)
        entry = self.index.write(IndexEntry(session, number, start, host_user.admin), start + len(data))
        self.live.append(LiveMessage(session, data, user, entry=entry, start=start))
        return True

    # ---------------------------------------------------------------------
    # Verifier
    # ---------------------------------------------------------------------

    def verify(self, session, data):
        """One inbound message; False while tcp_rx_tready would be low."""
        if len(self.queue) >= self.num_replay + 1:
            return False
        session &= 0x3F
        received = fixmsg.read_number_field(data, b"34", fixmsg.SEARCH_BYTES)
        expected = self.inbound[session]
        if received is None:
            status = STATUS_NO_SEQ
        elif expected is None:
            raise ModelError("session %d verified before its counter was set" % session)
        elif received == expected:
            status = STATUS_EXPECTED
            self.inbound[session] = (received + 1) % fixmsg.SEQ_MODULUS
        elif received > expected:
            status = STATUS_HIGH
            self.inbound[session] = (received + 1) % fixmsg.SEQ_MODULUS
        else:
            status = STATUS_LOW

        request = self.decode_resend_request(data)
        if request is not None:
            self.queue.append(Request(session, *request))
            self.counters["RESEND_REQUESTS"] += 1
        self.counters["MSG_VERIFIED"] += 1
        if status != STATUS_EXPECTED:
            self.counters["SEQ_ERRORS"] += 1
        user = HostRxUser(session=session, length=len(data), kind=KIND_INBOUND, status=status,
                          resend_request=int(request is not None),
                          seq_bcd=fixmsg.to_bcd(received) if received is not None else 0)
        self.host_rx.append((user, bytearray(data)))
        return True

    @staticmethod
    def decode_resend_request(data):
        """(BeginSeqNo, EndSeqNo) of a ResendRequest, or None."""
        window = bytes(data[:fixmsg.SEARCH_BYTES])
        if fixmsg.read_field_digits(window, b"35") != b"2":
            return None
        begin = fixmsg.read_number_field(window, b"7")
        end = fixmsg.read_number_field(window, b"16")
        if begin is None or end is None:
            return None
        return begin, end

    # ---------------------------------------------------------------------
    # Egress
    # ---------------------------------------------------------------------

    def held_by(self, session):
        return self.hold.get(session)

    def egress_live(self):
        message = self.live.popleft()
        holder = self.held_by(message.session)
        if message.entry is not None and message.discard_en and holder is not None:
            engine = self.engines[holder]
            if message.entry not in engine.first_sent:
                engine.discarded[message.entry] = message.start
        else:
            self.tcp_tx.append((message.user, message.data))
        if message.entry is not None and message.sent_update_en:
            self.egress_entry = message.entry

    def session_in_flight(self, session):
        return any(message.session == session and message.entry is not None and message.discard_en
                   for message in self.live)

    # ---------------------------------------------------------------------
    # Replay engines
    # ---------------------------------------------------------------------

    def dispatch(self):
        for engine in self.engines:
            if engine.busy:
                continue
            for request in list(self.queue):
                if request.session in self.hold:
                    continue
                self.queue.remove(request)
                self.start_engine(engine, request)
                break

    def start_engine(self, engine, request):
        engine.request = request
        engine.discarded = {}
        engine.first_sent = set()
        self.hold[request.session] = engine.number
        engine.process = self.replay(engine, request, self.egress_entry)

    def refer(self, session, begin, end, reason):
        user = HostRxUser(session=session, length=REFERRAL_BYTES, kind=KIND_REFERRAL)
        value = referral_data(fixmsg.to_bcd(begin), fixmsg.to_bcd(end), reason)
        self.host_rx.append((user, bytearray(value.to_bytes(REFERRAL_BYTES, "little"))))
        self.counters["REFERRALS"] += 1
        if reason == REASON_BELOW_RING and self.revision_b:
            self.below_ring.cycle(True, False)

    def covered(self, entry, boundary):
        return boundary is not None and entry_distance(boundary, entry) < INDEX_DEPTH

    def oldest_entry(self, session):
        entry = self.index.first_search_entry(session)
        while entry != self.index.head:
            record = self.index.read(entry)
            if record.session == session and self.ring.intact(record.start):
                return entry
            entry = self.index.next_entry(entry)
        return None

    def stored_message(self, entry):
        record = self.index.read(entry)
        return self.ring.read(record.start, self.index.length(entry))

    def replay(self, engine, request, boundary):
        session = request.session
        outcome = yield from self.replay_range(engine, request, boundary)
        if outcome is not None:
            reason, begin = outcome
            self.refer(session, begin, request.end, reason)
        yield from self.first_sends(engine, session, boundary)
        del self.hold[session]
        engine.process = None
        engine.request = None

    def replay_range(self, engine, request, boundary):
        """Resends and gap fills of the requested range; a referral as (reason, begin) or None."""
        session = request.session
        oldest = self.oldest_entry(session)
        if oldest is None:
            return REASON_NO_MESSAGE, request.begin
        if fixmsg.seq_below(request.begin, self.index.read(oldest).seq):
            return REASON_BELOW_RING, request.begin

        next_unsent = request.begin
        run = []
        entry = oldest
        while self.covered(entry, boundary) and entry != self.index.head:
            if not self.index.in_window(entry):
                return REASON_WINDOW, next_unsent
            record = self.index.read(entry)
            entry_number = entry
            entry = self.index.next_entry(entry)
            if record.session != session or fixmsg.seq_below(record.seq, request.begin):
                continue
            if request.end != 0 and fixmsg.seq_below(request.end, record.seq):
                break
            if not self.ring.intact(record.start):
                return REASON_OVERWRITTEN, next_unsent
            if record.admin:
                run.append(entry_number)
                continue
            if run:
                failure = yield from self.send_gap_fill(run)
                if failure is not None:
                    return failure, next_unsent
                next_unsent = (self.index.read(run[-1]).seq + 1) % fixmsg.SEQ_MODULUS
                run = []
            failure = yield from self.send_resend(entry_number)
            if failure is not None:
                return failure, next_unsent
            next_unsent = (record.seq + 1) % fixmsg.SEQ_MODULUS
        if run:
            failure = yield from self.send_gap_fill(run)
            if failure is not None:
                return failure, next_unsent
        return None

    def grant_check(self, entry, margin=GRANT_MARGIN_BYTES):
        """Reason that stops the engine at the egress grant, or None."""
        if not self.index.in_window(entry):
            return REASON_WINDOW
        if not self.ring.intact(self.index.read(entry).start, margin):
            return REASON_OVERWRITTEN
        return None

    def send_resend(self, entry):
        yield "grant"
        failure = self.grant_check(entry)
        if failure is not None:
            return failure
        data = self.stored_message(entry)
        position = fixmsg.find_tag(data, b"52", fixmsg.SEARCH_BYTES)
        if position is None:
            return REASON_OVERWRITTEN
        value = position + 4
        original = data[value:value + fixmsg.TIME_CHARS]
        insert_at = value + fixmsg.TIME_CHARS + 1
        old_sum = sum(data[value:value + fixmsg.TIME_CHARS]) + sum(data[fixmsg.BODY_LENGTH_OFFSET:][:4])
        data[value:value + fixmsg.TIME_CHARS] = self.top.sending_time()
        insertion = b"43=Y\x01122=" + original + b"\x01"
        data[insert_at:insert_at] = insertion
        body = fixmsg.read_decimal(data, fixmsg.BODY_LENGTH_OFFSET, 4) + POSSDUP_INSERT
        data[fixmsg.BODY_LENGTH_OFFSET:fixmsg.BODY_LENGTH_OFFSET + 4] = b"%04d" % (body % 10000)

        # The stored CheckSum is corrected, not summed afresh, as in the stamper
        new_sum = (sum(data[value:value + fixmsg.TIME_CHARS]) + sum(data[fixmsg.BODY_LENGTH_OFFSET:][:4])
                   + sum(insertion))
        offset = fixmsg.checksum_field_offset(len(data))
        fixmsg.write_checksum(data, fixmsg.read_decimal(data, offset, 3) + new_sum - old_sum)
        record = self.index.read(entry)
        user = TcpTxUser(session=record.session, length=len(data), resend=1, seq_bcd=fixmsg.to_bcd(record.seq))
        self.tcp_tx.append((user, data))
        self.counters["RESENT"] += 1
        return None

    def send_gap_fill(self, run):
        yield "grant"
        first = run[0]
        failure = self.grant_check(first)
        if failure is not None:
            return failure
        stored = self.stored_message(first)
        position = fixmsg.find_tag(stored, b"52", fixmsg.SEARCH_BYTES)
        if position is None:
            return REASON_OVERWRITTEN
        original = stored[position + 4:position + 4 + fixmsg.TIME_CHARS]
        first_seq = self.index.read(first).seq
        new_seq = (self.index.read(run[-1]).seq + 1) % fixmsg.SEQ_MODULUS
        template, length = self.top.template(self.number, self.index.read(first).session)
        data = bytearray(template[:length])
        data += (b"34=" + fixmsg.seq_digits(first_seq) + b"\x0143=Y\x0152=" + self.top.sending_time()
                 + b"\x01122=" + original + b"\x01123=Y\x0136=" + fixmsg.seq_digits(new_seq) + b"\x0110=000\x01")
        data[fixmsg.BODY_LENGTH_OFFSET:fixmsg.BODY_LENGTH_OFFSET + 4] = b"%04d" % fixmsg.body_length(len(data))
        fixmsg.write_checksum(data, fixmsg.checksum_value(data))
        user = TcpTxUser(session=self.index.read(first).session, length=len(data), admin=1, resend=1,
                         gap_fill=1, seq_bcd=fixmsg.to_bcd(first_seq))
        self.tcp_tx.append((user, data))
        self.counters["GAP_FILLS"] += 1
        return None

    def first_sends(self, engine, session, boundary):
        entry = self.index.next_entry(boundary) if boundary is not None else self.index.tail
        while True:
            if entry == self.index.head:
                if not self.session_in_flight(session):
                    return
                yield "wait"
                continue
            if not self.index.in_window(entry):
                entry = self.index.tail
                continue
            record = self.index.read(entry)
            if record.session == session:
                yield "grant"
                # The protect rule, not the grant margin, keeps a first send intact
                if self.grant_check(entry, margin=0) is not None:
                    raise ModelError("first send of entry %d lost to the writer" % entry)
                data = self.stored_message(entry)
                user = TcpTxUser(session=session, length=len(data), admin=record.admin, first_send=1,
                                 seq_bcd=fixmsg.to_bcd(record.seq))
                self.tcp_tx.append((user, data))
                engine.first_sent.add(entry)
                engine.discarded.pop(entry, None)
            entry = self.index.next_entry(entry)

    # ---------------------------------------------------------------------
    # Scheduling
    # ---------------------------------------------------------------------

    def step_engine(self, engine):
        """Advance one engine to its next egress grant; False if it only waited."""
        try:
            action = next(engine.process)
        except StopIteration:
            return True
        return action != "wait"

    def run(self, live_limit=None):
        """Round robin at message boundaries between live traffic and the engines until idle."""
        live_sent = 0
        while True:
            self.dispatch()
            progress = False
            if self.live and (live_limit is None or live_sent < live_limit):
                self.egress_live()
                live_sent += 1
                progress = True
            for engine in self.engines:
                if engine.busy:
                    progress |= self.step_engine(engine)
            if not progress:
                if any(engine.busy for engine in self.engines):
                    if live_limit is not None and self.live:
                        return
                    raise ModelError("engines wait with nothing in flight")
                return

    # ---------------------------------------------------------------------
    # Registers
    # ---------------------------------------------------------------------

    def register(self, number):
        names = {0x04: "MSG_STAMPED", 0x05: "MSG_VERIFIED", 0x06: "SEQ_ERRORS", 0x07: "RESEND_REQUESTS",
                 0x08: "REFERRALS", 0x09: "GAP_FILLS", 0x0A: "RESENT"}
        if number == 0x00:
            return 0x53455100 + self.num_replay
        if number == 0x01:
            return self.below_ring.value | int(self.top.core_running) << 1
        if number in names:
            return self.counters[names[number]] & 0xFFFFFFFF
        return 0

    def write_register(self, number, value):
        if number == 0x02 and value & 1:
            self.below_ring.cycle(False, True)
