import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from schedclust import cases, events, frontend, system, words  # noqa: E402


def finished(plans):
    for plan in plans:
        plan.framer.idle(16)
    return [plan.slots for plan in plans], [fault for plan in plans for fault in plan.faults]


def predict(plans, **options):
    slots, faults = finished(plans)
    return events.predict(slots, faults, draws=10, **options)


def fields(predicted):
    return [(e.number, e.members, e.errors, int(e.skipped)) for e in predicted]


def modules_of(event, link):
    return [m for m in event.modules if m.link == link]


class Clean(unittest.TestCase):
    def test_matches_the_clean_model(self):
        plans = cases.regular_plans(random.Random(1), 0x30, 4)
        slots, faults = finished(plans)
        lines = events.expect_lines(events.predict(slots, faults, draws=5))
        self.assertEqual(lines, system.expect_lines([frontend.deframe(s) for s in slots]))

    def test_every_module_in_its_event(self):
        plans = cases.regular_plans(random.Random(2), 0x30, 3)
        predicted = predict(plans)
        self.assertEqual(fields(predicted), [(0x30, 0xF, 0, 0), (0x31, 0xF, 0, 0), (0x32, 0xF, 0, 0)])
        self.assertTrue(all(len(e.modules) == 8 for e in predicted))


class Rules(unittest.TestCase):
    def test_skip_closes_with_error(self):
        plans = cases.regular_plans(random.Random(3), 0x10, 4, special={(2, 1): cases.nothing})
        predicted = predict(plans, required=[("skip", 2, 0x11)])
        self.assertEqual(fields(predicted)[1], (0x11, 0xF, 0x4, 1))
        self.assertEqual(modules_of(predicted[1], 2), [])
        self.assertEqual(fields(predicted)[2], (0x12, 0xF, 0, 0))

    def test_far_header_takes_only_its_link_out(self):
        predicted = predict(cases.upset_plans(random.Random(4), 0x000500))
        self.assertEqual([e.members for e in predicted], [0xF, 0xE, 0xE, 0xF, 0xF, 0xF, 0xF, 0xF, 0xF])
        self.assertTrue(all(e.errors == 0 for e in predicted))

    def test_header_behind_pos_is_refused_without_sync_loss(self):
        plans, required = cases.rejoin_after_clock_loss(random.Random(5))
        predict(plans, required=required + [("refuse", 3, (0x18, "older than pos"))])

    def test_restored_header_needs_a_joined_link_and_an_open_event(self):
        plans, required = cases.restored_header(random.Random(6))
        predicted = predict(plans, required=required)
        self.assertEqual(len(modules_of(predicted[2], 2)), 2)
        self.assertEqual(fields(predicted)[4], (0x24, 0xF, 0x2, 1))

    def test_silence_closes_the_event(self):
        plans, required = cases.silent_member(random.Random(7))
        predicted = predict(plans, required=required)
        self.assertEqual(fields(predicted), [(0, 0xF, 0xE, 0), (1, 0x1, 0, 0), (2, 0x1, 0, 0)])

    def test_no_silence_while_items_come(self):
        plans = cases.regular_plans(random.Random(8), 0x10, 3)
        slots, faults = finished(plans)
        engine = events.Engine([events.link_timeline(k, s, faults)[0] for k, s in enumerate(slots)],
                               [], events.Timing().draw(random.Random(1), [], events.pick_middle))
        engine.run()
        self.assertFalse(any(entry[0] == "sync" for entry in engine.log))

    def test_restart_opens_any_number(self):
        plans, required = cases.restart_upset_header(random.Random(9))
        predicted = predict(plans, required=required)
        self.assertEqual([e.number for e in predicted], [0x1010, 0x11, 0x12, 0x13, 0x14])
        self.assertEqual(fields(predicted)[0], (0x1010, 0xF, 0xF, 0))

    def test_join_event_is_three_past_the_newest(self):
        plans, required = cases.rejoin_after_clock_loss(random.Random(10))
        predicted = predict(plans, required=required)
        members = {e.number: e.members for e in predicted}
        self.assertEqual(members[0x18], 0x7)
        self.assertEqual(members[0x19], 0xF)
        self.assertEqual(len(modules_of(predicted[0x19 - 0x10], 3)), 2)


class Window(unittest.TestCase):
    def test_window_edge_is_the_only_case_that_depends_on_it(self):
        for name, build in cases.EVENT_CASES:
            plans, _ = build(cases.case_rng(1, f"top/{name}"))
            slots, faults = finished(plans)
            narrow = events.event_key(events.predict(slots, faults, draws=3,
                                                     window=events.FORWARD_WINDOW))
            wide = events.event_key(events.predict(slots, faults, draws=3,
                                                   window=events.FORWARD_WINDOW + 1))
            self.assertEqual(narrow != wide, name == "upset_header_window_edge", name)

    def test_wider_window_takes_no_other_link_out(self):
        plans, _ = cases.upset_header_window_edge(random.Random(11))
        predicted = predict(plans, window=events.FORWARD_WINDOW + 1)
        self.assertEqual(fields(predicted)[1:4], [(0x65, 0xF, 0x1, 1), (0x66, 0xF, 0x1, 1),
                                                  (0x67, 0xF, 0x1, 0)])

    def test_upset_inside_the_window_spares_a_trailing_link(self):
        # link 3 trails by almost an event, and link 0 sends 13 in place of 12
        # while link 3 is still before 11
        def upset(plan, number):
            plan.place(cases.event_slot(2, -60), plan.event(number, header=words.link_event_header(0x13)))

        plans = cases.regular_plans(random.Random(18), 0x10, 6, offsets=(0, 0, 0, 140),
                                    special={(0, 2): upset})
        slots, faults = finished(plans)
        predicted = events.predict(slots, faults, draws=10,
                                   required=[("skip", 0, 0x12), ("enter", 0, 0x13)])
        self.assertTrue(all(e.errors & 0x8 == 0 for e in predicted))
        self.assertTrue(all(e.members == 0xF for e in predicted))

    def test_event_missing_on_every_link_moves_the_reference(self):
        special = {(link, 2): cases.nothing for link in range(4)}
        plans = cases.regular_plans(random.Random(19), 0x10, 6, special=special)
        predicted = predict(plans)
        self.assertEqual(fields(predicted), [(0x10, 0xF, 0, 0), (0x11, 0xF, 0, 0), (0x12, 0xF, 0xF, 1),
                                             (0x13, 0xF, 0, 0), (0x14, 0xF, 0, 0), (0x15, 0xF, 0, 0)])


class Prediction(unittest.TestCase):
    def test_return_close_to_an_open_is_not_predicted(self):
        def stop(plan, number):
            plan.place(cases.event_slot(2, 10), plan.event(number, trailer=False))
            # the clock comes back about when the others open event 16
            plan.stop_clock(cases.event_slot(2, 60), 10200)

        special = {(3, 2): stop}
        special.update({(3, index): cases.nothing for index in range(3, 7)})
        plans = cases.regular_plans(random.Random(12), 0x10, 10, offsets=(0, 0, 0, 10),
                                    special=special)
        with self.assertRaises(events.NotPredicted):
            predict(plans)

    def test_missing_branch_is_reported(self):
        plans = cases.regular_plans(random.Random(13), 0x10, 3)
        with self.assertRaises(events.NotPredicted):
            predict(plans, required=[("skip", 0, 0x11)])

    def test_clock_stop_needs_idle_slots(self):
        plans = cases.regular_plans(random.Random(14), 0x10, 2)
        plans[1].faults.append(events.Fault(1, "stop_clock", cases.event_slot(1) + 2, 1000))
        with self.assertRaises(events.NotPredicted):
            predict(plans)

    def test_unknown_fault_is_refused(self):
        plans = cases.regular_plans(random.Random(15), 0x10, 2)
        plans[1].faults.append(events.Fault(1, "slip", 20, 0))
        with self.assertRaises(events.NotPredicted):
            predict(plans)

    def test_control_lines(self):
        self.assertEqual(events.control_line(events.Fault(3, "stop_clock", 410, 11400)),
                         "link 3 stop_clock 410 11400")
        self.assertEqual(events.control_line(events.Fault(2, "stop_clock", 16, None)),
                         "link 2 stop_clock 16 forever")
        self.assertEqual(events.control_line(events.Fault(3, "garble", 470, 555)),
                         "link 3 garble 470 555")


class Timelines(unittest.TestCase):
    def test_garble_outage_starts_256_slots_after_the_last_sync(self):
        plans, _ = cases.rejoin_after_framing_loss(random.Random(16))
        slots, faults = finished(plans)
        _, outages = events.link_timeline(3, slots[3], faults)
        garble = faults[0]
        last_sync = max(i for i in range(garble.slot) if slots[3][i] == words.SYNC)
        self.assertEqual(outages[0].down_ns, (last_sync + 256) * events.SLOT_NS)
        self.assertEqual(outages[0].up_ns, (garble.slot + garble.amount) * events.SLOT_NS)

    def test_clock_stop_delays_the_later_words(self):
        plans, _ = cases.rejoin_after_clock_loss(random.Random(17))
        slots, faults = finished(plans)
        items, outages = events.link_timeline(3, slots[3], faults)
        stop = faults[0]
        self.assertEqual(outages[0].up_ns - outages[0].down_ns, stop.amount)
        later = [item for item in items if item.epoch == 1]
        self.assertTrue(later and all(item.ns > outages[0].up_ns for item in later))


if __name__ == "__main__":
    unittest.main()
