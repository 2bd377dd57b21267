# ---------------------------------------------------------------------------
# test_replay.py  Resends, gap fills, first sends and referrals
# ---------------------------------------------------------------------------

import unittest

import support
import fixmsg                                               # noqa: E402
from descriptors import (REASON_BELOW_RING, REASON_NO_MESSAGE,  # noqa: E402
                         REASON_OVERWRITTEN, REASON_WINDOW, REFERRAL_KEEP)

REPLAY_NS = support.START_NS + 1_500_000_000


def expected_bytes():
    cases = {}
    for line in support.read_case("replay_bytes.txt"):
        name, text = line.split()
        cases[name.decode()] = support.soh(text)
    return cases


def replayed(model, session=0):
    return [(user, data) for user, data in support.session_stream(model, session)
            if user.resend or user.first_send]


class ReplayBytesTest(unittest.TestCase):

    def setUp(self):
        self.cases = expected_bytes()
        self.model = support.new_model()
        support.send(self.model, 0, support.outbound(pad=1))
        for _ in range(3):
            support.send(self.model, 0, support.heartbeat(), admin=1)
        support.send(self.model, 0, support.outbound(pad=1))
        self.model.run()
        self.model.set_time(REPLAY_NS)

    def test_case_file_checksums(self):
        for name, data in self.cases.items():
            with self.subTest(name=name):
                self.assertEqual(bytes(data[-7:-4]), b"10=")
                self.assertEqual(int(data[-4:-1]), sum(data[:-7]) % 256)

    def test_stored_message(self):
        self.assertEqual(support.session_stream(self.model, 0)[0][1], self.cases["stored"])

    def test_resend_and_gap_fill(self):
        support.receive(self.model, 0, support.resend_request(1, 1, 0))
        self.model.run()
        sent = replayed(self.model)
        self.assertEqual([data for _, data in sent[:2]], [self.cases["resent"], self.cases["gap_fill"]])
        self.assertEqual(len(sent), 3)
        self.assertEqual(support.seq_of(sent[2][1]), 5)
        resend, gap_fill, _ = [user for user, _ in sent]
        self.assertEqual((resend.resend, resend.gap_fill, resend.admin, resend.length, resend.seq_bcd),
                         (1, 0, 0, len(self.cases["resent"]), 0x1))
        self.assertEqual((gap_fill.resend, gap_fill.gap_fill, gap_fill.admin, gap_fill.seq_bcd), (1, 1, 1, 0x2))
        counters = self.model.slices[0].counters
        self.assertEqual((counters["RESENT"], counters["GAP_FILLS"], counters["REFERRALS"]), (2, 1, 0))

    def test_admin_run_at_range_end(self):
        support.receive(self.model, 0, support.resend_request(1, 2, 4))
        self.model.run()
        (user, data), = replayed(self.model)
        self.assertEqual(user.gap_fill, 1)
        self.assertEqual(fixmsg.read_number_field(data, b"36"), 5)
        self.assertEqual(fixmsg.read_number_field(data, b"34"), 2)
        self.assertTrue(fixmsg.checksum_ok(data))


class ReplayRangeTest(unittest.TestCase):

    def test_range_limits_and_other_sessions(self):
        model = support.new_model(sessions=(0, 1))
        for _ in range(5):
            support.send(model, 0, support.outbound())
            support.send(model, 1, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 2, 4))
        model.run()
        self.assertEqual([support.seq_of(data) for _, data in replayed(model, 0)], [2, 3, 4])
        self.assertEqual(replayed(model, 1), [])

    def test_end_zero_stops_at_last_sent(self):
        model = support.new_model()
        for _ in range(4):
            support.send(model, 0, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 3, 0))
        model.run()
        self.assertEqual([support.seq_of(data) for _, data in replayed(model)], [3, 4])

    def test_possdup_checksum_corrected(self):
        # A CheckSum that the host got wrong by 5 stays wrong by 5 through both corrections
        model = support.new_model()
        message = support.outbound()
        offset = fixmsg.checksum_field_offset(len(message))
        message[offset:offset + 3] = b"%03d" % ((fixmsg.checksum_value(message) + 5) % 256)
        support.send(model, 0, message)
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 1))
        model.run()
        (_, data), = replayed(model)
        offset = fixmsg.checksum_field_offset(len(data))
        self.assertEqual(fixmsg.read_decimal(data, offset, 3), (fixmsg.checksum_value(data) + 5) % 256)
        self.assertEqual(fixmsg.read_decimal(data, 12, 4), fixmsg.body_length(len(data)))


class WrapTest(unittest.TestCase):

    def wrapped(self, start):
        model = support.new_model(sessions=(0, 1), outbound_start=start)
        for _ in range(15):
            support.send(model, 0, support.sized(100))
        model.run()
        return model

    def test_sending_order(self):
        self.assertTrue(fixmsg.seq_below(999_999_992, 5))
        self.assertTrue(fixmsg.seq_below(999_999_999, 0))
        self.assertFalse(fixmsg.seq_below(5, 999_999_992))
        self.assertFalse(fixmsg.seq_below(7, 7))
        self.assertTrue(fixmsg.seq_below(0, 499_999_999))
        self.assertFalse(fixmsg.seq_below(0, 500_000_000))

    def test_range_across_wrap(self):
        model = self.wrapped(999_999_990)
        support.receive(model, 0, support.resend_request(1, 999_999_998, 0))
        model.run()
        self.assertEqual([support.seq_of(data) for _, data in replayed(model)],
                         [999_999_998, 999_999_999, 0, 1, 2, 3, 4])
        self.assertEqual(support.referrals(model), [])

    def test_end_across_wrap(self):
        model = self.wrapped(999_999_990)
        support.receive(model, 0, support.resend_request(1, 999_999_995, 2))
        model.run()
        self.assertEqual([support.seq_of(data) for _, data in replayed(model)],
                         [999_999_995, 999_999_996, 999_999_997, 999_999_998, 999_999_999, 0, 1, 2])

    def test_below_oldest_across_wrap(self):
        # 66 messages of 1,024 bytes of session 1 push all 15 of session 0 out of the ring
        for start, begin, kept in ((999_999_990, 999_999_992, 5), (500, 502, 515)):
            with self.subTest(start=start):
                model = self.wrapped(start)
                for _ in range(66):
                    support.send(model, 1, support.sized(1024))
                for _ in range(5):
                    support.send(model, 0, support.sized(100))
                model.run()
                self.assertEqual(model.slices[0].index.read(model.slices[0].oldest_entry(0)).seq, kept)
                support.receive(model, 0, support.resend_request(1, begin, 0))
                model.run()
                (_, data), = support.referrals(model)
                self.assertEqual(support.referral_fields(data), (begin, 0, REASON_BELOW_RING))
                self.assertEqual([user for user, _ in replayed(model) if user.resend], [])


class ReferralTest(unittest.TestCase):

    def referral(self, model):
        (user, data), = support.referrals(model)
        self.assertEqual((user.length, user.seq_bcd, user.status), (10, 0, 0))
        self.assertEqual((1 << user.length) - 1, REFERRAL_KEEP)
        return support.referral_fields(data)

    def test_no_message_of_session(self):
        model = support.new_model(sessions=(0, 1))
        support.send(model, 1, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 0))
        model.run()
        self.assertEqual(self.referral(model), (1, 0, REASON_NO_MESSAGE))

    def test_below_oldest(self):
        model = support.new_model(outbound_start=50)
        support.send(model, 0, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 20, 60))
        model.run()
        self.assertEqual(self.referral(model), (20, 60, REASON_BELOW_RING))
        self.assertEqual(replayed(model), [])

    def test_sending_time_beyond_search(self):
        model = support.new_model()
        message = fixmsg.build_message([(b"35", b"D"), (b"34", support.SEQ_PLACEHOLDER), (b"58", b"Y" * 120),
                                        (b"52", support.TIME_PLACEHOLDER)])
        support.send(model, 0, message)
        support.send(model, 0, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 0))
        model.run()
        self.assertEqual(self.referral(model), (1, 0, REASON_OVERWRITTEN))
        self.assertEqual(replayed(model), [])

    def test_overwritten_inside_window(self):
        # 1,000-byte messages: the ring holds 65, the index 512
        model = support.new_model(sessions=(0, 1))
        support.send(model, 0, support.sized(1000))
        for _ in range(70):
            support.send(model, 1, support.sized(1000))
        support.send(model, 0, support.sized(1000))
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 0))
        model.run()
        self.assertEqual(self.referral(model), (1, 0, REASON_BELOW_RING))
        self.assertEqual([support.seq_of(data) for _, data in replayed(model)], [])

    def test_window_overtakes_walk(self):
        model = support.new_model(sessions=(0, 1))
        for _ in range(3):
            support.send(model, 0, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 0))
        slice_model = model.slices[0]
        slice_model.dispatch()
        engine = slice_model.engines[0]
        slice_model.step_engine(engine)
        slice_model.step_engine(engine)
        for _ in range(511):
            support.send(model, 1, support.outbound())
        model.run()
        self.assertEqual([support.seq_of(data) for _, data in replayed(model)], [1])
        self.assertEqual(self.referral(model), (2, 0, REASON_WINDOW))


if __name__ == "__main__":
    unittest.main()
