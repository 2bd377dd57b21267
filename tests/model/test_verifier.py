# ---------------------------------------------------------------------------
# test_verifier.py  Inbound sequence status and ResendRequest decoding
# ---------------------------------------------------------------------------

import unittest

import support
import fixmsg                                              # noqa: E402
from descriptors import (STATUS_EXPECTED, STATUS_HIGH,     # noqa: E402
                         STATUS_LOW, STATUS_NO_SEQ, KIND_INBOUND)


def inbound_users(model):
    return [user for user, _ in model.host_rx() if user.kind == KIND_INBOUND]


class VerifierTest(unittest.TestCase):

    def test_statuses(self):
        model = support.new_model(sessions=(0x45,), inbound_start=10)
        for seq in (10, 11, 15, 12, 16):
            self.assertTrue(support.receive(model, 0x45, support.inbound(seq)))
        users = inbound_users(model)
        self.assertEqual([user.status for user in users],
                         [STATUS_EXPECTED, STATUS_EXPECTED, STATUS_HIGH, STATUS_LOW, STATUS_EXPECTED])
        self.assertEqual([user.seq_bcd for user in users], [0x10, 0x11, 0x15, 0x12, 0x16])
        self.assertEqual({user.session for user in users}, {0x45})
        counters = model.slices[1].counters
        self.assertEqual((counters["MSG_VERIFIED"], counters["SEQ_ERRORS"]), (5, 2))

    def test_forwarded_unchanged(self):
        model = support.new_model()
        message = support.inbound(1, b"8", [(b"11", b"ORDER7")])
        support.receive(model, 0, message)
        (user, data), = model.host_rx()
        self.assertEqual(data, message)
        self.assertEqual(user.length, len(message))

    def test_no_seq_found(self):
        model = support.new_model()
        cases = [
            fixmsg.build_message([(b"35", b"0"), (b"49", b"EXCHANGE")]),
            fixmsg.build_message([(b"35", b"0"), (b"34", b"1234567890")]),
            fixmsg.build_message([(b"35", b"0"), (b"34", b"12A")]),
            fixmsg.build_message([(b"35", b"0"), (b"34", b"")]),
            fixmsg.build_message([(b"35", b"0"), (b"58", b"Z" * 120), (b"34", b"1")]),
        ]
        for message in cases:
            support.receive(model, 0, message)
        users = inbound_users(model)
        self.assertEqual([user.status for user in users], [STATUS_NO_SEQ] * 5)
        self.assertEqual([user.seq_bcd for user in users], [0] * 5)
        support.receive(model, 0, support.inbound(1))
        self.assertEqual(inbound_users(model)[-1].status, STATUS_EXPECTED)

    def test_first_well_formed_field(self):
        model = support.new_model(inbound_start=4)
        message = fixmsg.build_message([(b"35", b"0"), (b"34", b"4X"), (b"34", b"4")])
        support.receive(model, 0, message)
        self.assertEqual(inbound_users(model)[0].status, STATUS_EXPECTED)

    def test_short_seq_digits(self):
        model = support.new_model(inbound_start=7)
        support.receive(model, 0, support.inbound(7))
        support.receive(model, 0, fixmsg.build_message([(b"35", b"0"), (b"34", b"000000008")]))
        self.assertEqual([user.status for user in inbound_users(model)], [STATUS_EXPECTED] * 2)

    def test_resend_request_decoding(self):
        model = support.new_model()
        support.send(model, 0, support.outbound())
        model.run()
        support.receive(model, 0, support.resend_request(1, 1, 0))
        user = inbound_users(model)[0]
        self.assertEqual(user.resend_request, 1)
        self.assertEqual(model.slices[0].counters["RESEND_REQUESTS"], 1)
        self.assertEqual(len(model.slices[0].queue), 1)

    def test_not_a_resend_request(self):
        model = support.new_model(inbound_start=1)
        cases = [
            support.inbound(1, b"2", [(b"7", b"1")]),
            support.inbound(2, b"2", [(b"7", b"1"), (b"16", b"")]),
            support.inbound(3, b"2", [(b"58", b"Q" * 80), (b"7", b"1"), (b"16", b"0")]),
            support.inbound(4, b"20", [(b"7", b"1"), (b"16", b"0")]),
        ]
        for message in cases:
            support.receive(model, 0, message)
        self.assertEqual([user.resend_request for user in inbound_users(model)], [0] * 4)
        self.assertEqual(len(model.slices[0].queue), 0)


    def test_first_message_type_field(self):
        model = support.new_model(inbound_start=1)
        cases = [
            (b"8=FIX.4.4|9=0000|35=8|34=1|35=2|7=1|16=0|10=000|", 0),
            (b"8=FIX.4.4|9=0000|35=5079|35=2|7=1|16=0|10=000|", 0),
            (b"8=FIX.4.4|9=0000|35=02|34=2|7=1|16=0|10=000|", 0),
            (b"8=FIX.4.4|9=0000|35=02|35=2|7=1|16=0|10=000|", 0),
            (b"8=FIX.4.4|9=0000|35=D|35=2|7=1|16=0|10=000|", 1),
            (b"8=FIX.4.4|9=0000|35=2|35=8|7=1|16=0|10=000|", 1),
        ]
        for text, _ in cases:
            support.receive(model, 0, support.soh(text))
        self.assertEqual([user.resend_request for user in inbound_users(model)], [flag for _, flag in cases])
        self.assertEqual(len(model.slices[0].queue), 2)


if __name__ == "__main__":
    unittest.main()
