import unittest
from pathlib import Path

import rockjumper_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def crossing(identifier, count, overflow=0):
    return (1 << 31) | (overflow << 30) | (count << 8) | identifier


def fragment(position, charge, width):
    return (position << 17) | (charge << 5) | width


def run(name):
    return model.run_case(model.load_case(CASES / name))


def run_lines(*lines, chip=None):
    return model.run_case(model.parse_case(lines), chip)


class DirectedCases(unittest.TestCase):
    def assertCounters(self, chip, **expected):
        for name in model.COUNTERS:
            self.assertEqual(chip.register(name), expected.get(name, 0), name)

    def test_r2_shares_use_fragment_peaks(self):
        chip = run("r2_shares.txt")

        # left part floor(40 * 80 / 230) = 13, right part 27
        self.assertEqual(chip.records, [
            crossing(7, 2),
            fragment(1616, 103, 3),
            fragment(1667, 297, 5),
        ])
        self.assertEqual(chip.records[1], 0x0CA00CE3)
        self.assertCounters(chip, CLUSTERS=1, RECORDS=3)

    def test_plateaus(self):
        chip = run("plateaus.txt")
        self.assertEqual(chip.records, [
            crossing(1, 2),
            fragment(3215, 126, 3),
            fragment(3269, 164, 5),
            crossing(2, 2),
            fragment(4824, 140, 4),
            fragment(4872, 120, 4),
            crossing(3, 1),
            fragment(6418, 210, 4),
            crossing(4, 2),
            fragment(6404, 110, 2),
            fragment(6434, 100, 3),
        ])

    def test_depth_edges_and_fourth_valley(self):
        chip = run("depth_edges.txt")
        self.assertEqual(chip.records, [
            crossing(10, 2),
            fragment(816, 67, 3),
            fragment(847, 88, 3),
            crossing(11, 1),
            fragment(834, 155, 5),
            crossing(12, 4),
            fragment(961, 105, 2),
            fragment(992, 110, 3),
            fragment(1024, 110, 3),
            fragment(1071, 215, 4),
        ])

    def test_zero_charge_fragment(self):
        chip = run("zero_charge.txt")
        self.assertEqual(chip.records, [
            crossing(1, 2),
            fragment(3200, 50, 2),
            fragment(3216, 0, 2),
            crossing(2, 1),
            fragment(4800, 0, 4),
        ])

    def test_cluster_past_channel_1023(self):
        chip = run("past_1023.txt")
        self.assertEqual(chip.records, [
            crossing(1, 2),
            fragment(16335, 58, 3),
            fragment(16365, 62, 2),
            crossing(2, 1),
            fragment(16368, 7, 1),
            crossing(3, 1),
            fragment(16248, 160, 16),
        ])
        self.assertCounters(chip, CLUSTERS=3, RECORDS=7, CLIPPED=2)

    def test_markers_advance_highest_crossing(self):
        chip = run("markers.txt")
        self.assertEqual(chip.records, [
            crossing(0, 1),
            fragment(176, 100, 3),
            crossing(70, 1),
            fragment(176, 100, 3),
        ])
        self.assertEqual(chip.records[1], 0x01600C83)
        self.assertCounters(chip, CLUSTERS=2, RECORDS=4)
        self.assertEqual(chip.status(), 0x100 | 71)

    def test_missing_markers_crossing_70_waits(self):
        chip = run("markers_missing.txt")

        # crossing 70 waits until crossing 0 is sent, then restarts the window at R = 67
        self.assertEqual(chip.records, [
            crossing(0, 1),
            fragment(176, 100, 3),
            crossing(70, 1),
            fragment(176, 100, 3),
        ])
        self.assertCounters(chip, CLUSTERS=2, RECORDS=4)
        self.assertEqual(chip.status(), 0x100 | 71)

    def test_restart_guard(self):
        chip = run("restart.txt")
        sent = [(200, 20), (210, 21), (220, 22), (370, 37), (380, 38), (400, 40), (401, 40)]
        expected = []
        for start, identifier in sent:
            expected += [crossing(identifier, 1), fragment(start * 16, 50, 1)]
        self.assertEqual(chip.records, expected)
        self.assertCounters(chip, WINDOW_DROPS=3, CLUSTERS=7, RECORDS=14)

    def test_restart_reach_at_latency_40(self):
        chip = run("restart_long_latency.txt")

        # L = 40 reaches 39 crossings back, so crossing 70 places R at 31 and takes 47 and 46 late.
        # Crossing 101 waits until 31 to 61 are closed and sent. The restart at 132 reaches only
        # back to 103, the crossing after the last one passed.
        sent = [(460, 46), (470, 47), (700, 70), (101, 101), (102, 102), (108, 108), (109, 109), (132, 132)]
        expected = []
        for start, identifier in sent:
            expected += [crossing(identifier, 1), fragment(start * 16, 50, 1)]
        self.assertEqual(chip.records, expected)
        self.assertCounters(chip, CLUSTERS=9, RECORDS=16)
        self.assertEqual(chip.status(), 0x100 | 133)

    def test_restart_reach_stops_after_last_crossing(self):
        # the restart at 132 reaches back to 101 only, and crossing 100 is stale
        chip = run_lines("latency 40", "cluster 100 100 50", "idle 1000",
                         "cluster 132 132 50", "cluster 101 101 50", "cluster 100 110 50", "idle 1000")
        self.assertEqual(chip.records, [
            crossing(100, 1), fragment(1600, 50, 1),
            crossing(101, 1), fragment(1616, 50, 1),
            crossing(132, 1), fragment(2112, 50, 1),
        ])
        self.assertCounters(chip, WINDOW_DROPS=1, CLUSTERS=3, RECORDS=6)

    def test_slot_overflow(self):
        chip = run("slot_overflow.txt")
        self.assertEqual(chip.records[0], crossing(5, 32, overflow=1))
        self.assertEqual(chip.records[0], 0xC0002005)
        self.assertEqual(chip.records[1:4], [
            fragment(1, 105, 2),
            fragment(32, 110, 3),
            fragment(63, 105, 2),
        ])

        # slot 31 holds the first fragment of the eighth four-fragment cluster (start 160)
        self.assertEqual(chip.records[32], fragment(2561, 105, 2))
        self.assertEqual(chip.records[33:], [crossing(6, 1), fragment(6400, 60, 1)])
        self.assertCounters(chip, SLOT_DROPS=4, CLUSTERS=11, RECORDS=35)

    def test_framing_repairs(self):
        chip = run("framing.txt")
        self.assertEqual(chip.records, [
            crossing(3, 1),
            fragment(1616, 110, 3),
            crossing(4, 1),
            fragment(1616, 110, 3),
            crossing(5, 1),
            fragment(1608, 60, 2),
        ])
        self.assertCounters(chip, LINK_REPAIRS=3, CLUSTERS=3, RECORDS=6)


def stream(crossings, strips=(50,)):
    return [f"cluster {c % 256} {c} " + " ".join(str(a) for a in strips) for c in crossings]


def sent(link_crossings, charge, width, centre=0):
    expected = []
    for c in link_crossings:
        expected += [crossing(c % 256, 1), fragment((c + centre) * 16, charge, width)]
    return expected


# the start channel carries the link's crossing number, so a record shows whose clusters it holds
class NewestCrossing(unittest.TestCase):
    def assertOwnCrossings(self, records):
        owners = []
        for record in records:
            fields = model.decode_record(record)
            if fields["kind"] == "crossing":
                owners.append((fields["id"], set()))
            else:
                owners[-1][1].add(fields["position"] // 16)
        for identifier, starts in owners:
            self.assertEqual({start % 256 for start in starts}, {identifier})
            self.assertEqual(len(starts), 1, f"crossing {identifier} holds clusters of crossings {sorted(starts)}")

    def test_late_crossing_at_latency_63(self):
        order = list(range(100)) + [101, 100] + list(range(102, 400))
        for idle_limit in (0, 1000):
            with self.subTest(idle_limit=idle_limit):
                chip = run_lines("latency 63", f"idle_limit {idle_limit}", *stream(order, strips=(40, 90, 40)))
                chip.idle(1000)

                self.assertEqual(chip.register("WINDOW_DROPS"), 0)
                self.assertEqual(chip.register("CLUSTERS"), 400)

                # with IDLE_LIMIT 0 crossings 337 to 399 stay open, less than 63 behind crossing 399
                last = 336 if idle_limit == 0 else 399
                self.assertEqual(chip.records, sent(range(last + 1), 170, 3, centre=1))

    def test_jump_waits_for_open_crossings(self):
        chip = run_lines("idle_limit 0", *stream(list(range(4)) + list(range(100, 265))))

        # crossing 100 waits until crossings 0 to 3 are sent and restarts the window at R = 97, so
        # crossings 256 to 260 close in slots of their own
        self.assertOwnCrossings(chip.records)
        self.assertEqual(chip.records, sent(list(range(4)) + list(range(100, 261)), 50, 1))
        self.assertEqual(chip.register("WINDOW_DROPS"), 0)

    def test_overrun_closes_behind_dropped_crossings(self):
        chip = run_lines("idle_limit 0")
        chip.stop_reader()
        run_lines(*stream(range(400)), chip=chip)
        self.assertEqual(chip.records, [])

        # R = 253 and the window fills to crossing 60. Crossing 61 waits and the FIFO fills behind
        # it, so from crossing 177 on each new cluster drops the waiting one, up to crossing 188.
        # That closes the window up to H, and crossings 189 to 316 find it behind or closed.
        # Crossing 317 (ID 61) waits again with 82 clusters behind it.
        self.assertEqual(chip.register("WINDOW_DROPS"), 256)
        self.assertEqual(chip.register("FIFO_DROPS"), 0)
        self.assertEqual(len(chip.waiting), 83)
        self.assertEqual(chip.fifo_entries(), 164)
        chip.start_reader()

        # crossing 317 restarts the emptied window at R = 58 (crossing 314), and the link runs on
        run_lines(*stream(range(400, 700)), chip=chip)
        self.assertOwnCrossings(chip.records)
        self.assertEqual(chip.records, sent(list(range(61)) + list(range(317, 696)), 50, 1))
        self.assertEqual(chip.register("WINDOW_DROPS"), 256)
        self.assertEqual(chip.register("CLUSTERS"), 444)
        self.assertEqual(chip.status(), 696 % 256)

    # the held crossing closes every earlier one, and the emptied buffer restarts with R at the
    # first skipped crossing, so that the skipped crossings can still come late
    def test_late_crossings_after_a_jump_of_latency(self):
        for latency in (40, 63):
            with self.subTest(latency=latency):
                jump = 99 + latency
                order = list(range(100)) + [jump] + list(range(100, jump)) + list(range(jump + 1, jump + 100))
                chip = run_lines(f"latency {latency}", *stream(order))
                chip.idle(1000)

                self.assertOwnCrossings(chip.records)
                self.assertEqual(chip.records, sent(range(jump + 100), 50, 1))
                self.assertEqual(chip.register("WINDOW_DROPS"), 0)
                self.assertEqual(chip.register("CLUSTERS"), jump + 100)

    def test_waiting_cluster_holds_the_link_behind_it(self):
        chip = model.Chip()
        chip.stop_reader()
        run_lines(*stream([0, 100, 101]), chip=chip)
        self.assertEqual(chip.records, [])
        self.assertEqual(chip.register("WINDOW_DROPS"), 0)
        self.assertEqual(chip.register("CLUSTERS"), 1)

        chip.start_reader()
        chip.idle(1000)
        self.assertEqual(chip.records, sent([0, 100, 101], 50, 1))
        self.assertEqual(chip.register("WINDOW_DROPS"), 0)


# four clusters of width 16 and three fragments at DEPTH 8 per crossing, 40 link words and 13 records
WORKLOAD = (20, 100, 180, 220, 180, 100, 40, 120, 200, 240, 200, 120, 50, 150, 230, 160)


def workload(crossings, clusters=range(4)):
    return [model.Cluster(c % 256, (4 * c + k) % 1000, 16, list(WORKLOAD), entries=5)
            for c in crossings for k in clusters]


def cluster_lines(clusters):
    return [f"cluster {c.crossing} {c.start} " + " ".join(str(a) for a in c.strips) for c in clusters]


def crossing_records(clusters, depth=8):
    expected = []
    for cluster in clusters:
        fragments = model.cluster_records(cluster, depth)
        if not expected or model.decode_record(expected[-1][0])["id"] != cluster.crossing:
            expected.append([crossing(cluster.crossing, 0)])
        expected[-1] += fragments
    records = []
    for group in expected:
        records += [crossing(model.decode_record(group[0])["id"], len(group) - 1)] + group[1:]
    return records


class FaultReport(unittest.TestCase):
    def assertCounters(self, chip, **expected):
        for name in model.COUNTERS:
            self.assertEqual(chip.register(name), expected.get(name, 0), name)

    def test_workload_clusters_split_in_three(self):
        cluster = workload([0])[0]
        self.assertEqual(len(model.cluster_records(cluster, 8)), 3)
        self.assertEqual(len(model.cluster_words(0, 0, list(WORKLOAD))), 10)

    # T1: the four clusters of crossing s sent before those of 150 .. s-1
    def test_jump_ahead_of_the_window_with_the_workload(self):
        for jump, latency in ((151, 63), (158, 63), (170, 48), (180, 40)):
            with self.subTest(jump=jump, latency=latency):
                order = list(range(150)) + [jump] + list(range(150, jump)) + list(range(jump + 1, 300))
                chip = run_lines(f"latency {latency}", "idle_limit 2000", "depth 8",
                                 *cluster_lines(workload(order)))
                chip.idle(2000)

                self.assertEqual(chip.records, crossing_records(workload(range(300))))
                self.assertCounters(chip, CLUSTERS=1200, RECORDS=300 * 13)

    # T2: crossings in order at full link rate, with one cluster or a marker each
    def test_crossings_in_order_at_latency_63(self):
        strips = [100, 140, 180, 220, 200, 160, 120, 80, 20, 90, 150, 210, 230, 190, 150, 110]
        clusters = [model.Cluster(c % 256, c % 1000, 16, strips) for c in range(1000)]
        chip = run_lines("latency 63", "idle_limit 2000", *cluster_lines(clusters))
        chip.idle(2000)

        self.assertEqual(chip.records, crossing_records(clusters))
        self.assertCounters(chip, CLUSTERS=1000, RECORDS=3000)
        self.assertEqual(chip.status(), 0x100 | 1000 % 256)

    def test_markers_in_order(self):
        for latency in (63, 62, 58, 56):
            with self.subTest(latency=latency):
                chip = run_lines(f"latency {latency}", "idle_limit 2000",
                                 *[f"marker {c % 256}" for c in range(1000)])
                self.assertEqual(chip.status(), (1000 - latency) % 256)
                chip.idle(2000)

                self.assertEqual(chip.records, [])
                self.assertCounters(chip)
                self.assertEqual(chip.status(), 0x100 | 1000 % 256)

    # T3: a stale run after the idle close, while the guard is still kept
    def test_stale_run_after_idle_close(self):
        def clusters(crossings):
            return [model.Cluster(c % 256, 4 * (c % 250) + k, 4, [60, 200, 200, 60])
                    for c in crossings for k in range(4)]

        chip = run_lines("idle_limit 2500", *cluster_lines(clusters(range(100))), "idle 3200")
        self.assertEqual(chip.status(), 0x100 | 100)

        run_lines(*cluster_lines(clusters(range(60, 260))), "idle 2500", chip=chip)
        self.assertEqual(chip.records, crossing_records(clusters(range(260)), depth=model.DEPTH_RESET))
        self.assertEqual(len(chip.records[500:]), 800)
        self.assertCounters(chip, WINDOW_DROPS=160, CLUSTERS=1040, RECORDS=1300)

    # the FIFO holds the entries behind a waiting cluster, and at 232 the waiting cluster goes on
    def test_fifo_bound_with_the_reader_stopped(self):
        chip = run_lines("latency 63", "idle_limit 2000", *cluster_lines(workload(range(150))))
        chip.stop_reader()

        # 170 waits with 46 clusters of five entries behind it, and the 47th drops it
        held = workload([170]) + workload(range(150, 161))
        run_lines(*cluster_lines(held[:-1]), chip=chip)
        self.assertEqual(chip.fifo_entries(), 230)
        self.assertEqual(chip.register("WINDOW_DROPS"), 0)

        run_lines(*cluster_lines(held[-1:]), chip=chip)
        self.assertEqual(chip.fifo_entries(), 230)
        self.assertEqual(chip.waiting[0].start, held[1].start)
        self.assertEqual(chip.register("WINDOW_DROPS"), 1)

        chip.start_reader()
        rest = workload(range(161, 170)) + workload(range(171, 300))
        run_lines(*cluster_lines(rest), "idle 2000", chip=chip)
        kept = workload(range(170)) + workload([170], range(1, 4)) + workload(range(171, 300))
        self.assertEqual(chip.records, crossing_records(kept))
        self.assertCounters(chip, WINDOW_DROPS=1, CLUSTERS=1199, RECORDS=300 * 13 - 3)


class Units(unittest.TestCase):
    def test_packing(self):
        receiver = model.LinkReceiver()
        entries = None
        for start, data in model.cluster_words(0x12, 0x345, [1, 2, 3, 4, 5]):
            entries = receiver.word(start, data)
        self.assertEqual(entries, [0x0345_0512, 0x0403_0201, 0x0000_0005])
        self.assertEqual(len(entries), model.entry_count(5))

        cluster = model.assemble(entries)
        self.assertEqual((cluster.crossing, cluster.start, cluster.strips), (0x12, 0x345, [1, 2, 3, 4, 5]))

    def test_marker_is_one_entry(self):
        receiver = model.LinkReceiver()
        receiver.word(1, 0x0009)
        self.assertEqual(receiver.word(0, 0xFFFF), [0xFFFF_0009])

    def test_latency_zero_acts_as_one(self):
        chip = run_lines("latency 0", "cluster 1 10 50", "cluster 2 20 50")
        self.assertEqual(chip.records, [crossing(1, 1), fragment(160, 50, 1)])

    def test_latency_write_closes_at_once(self):
        chip = run_lines("latency 8", "cluster 1 10 50", "cluster 4 40 50", "latency 2", "cluster 1 11 50")
        self.assertEqual(chip.records, [crossing(1, 1), fragment(160, 50, 1)])
        self.assertEqual(chip.register("WINDOW_DROPS"), 1)

        chip.write("latency", 8)
        chip.idle(1000)
        self.assertEqual(chip.records[2:], [crossing(4, 1), fragment(640, 50, 1)])

    def test_idle_gap_below_limit_keeps_crossing_open(self):
        chip = run_lines("cluster 1 10 50", "idle 600", "idle 399")
        self.assertEqual(chip.records, [])
        chip.idle(1)
        self.assertEqual(chip.records, [crossing(1, 1), fragment(160, 50, 1)])

    def test_forget_needs_a_second_idle_limit(self):
        chip = run_lines("cluster 1 10 50", "idle 1999", "cluster 1 11 50")
        self.assertEqual(chip.register("WINDOW_DROPS"), 1)
        chip = run_lines("cluster 1 10 50", "idle 2000", "cluster 1 11 50", "idle 1000")
        self.assertEqual(chip.register("WINDOW_DROPS"), 0)
        self.assertEqual(len(chip.records), 4)

    def test_idle_limit_zero_never_closes(self):
        chip = run_lines("idle_limit 0", "cluster 1 10 50", "idle 100000")
        self.assertEqual(chip.records, [])
        self.assertEqual(chip.status(), 254)

    def test_core_reset_empties_buffer_and_keeps_counters(self):
        chip = run_lines("cluster 1 10 50", "cluster 200 10 50", "reset core", "cluster 150 10 50", "idle 1000")
        self.assertEqual(chip.records, [crossing(150, 1), fragment(160, 50, 1)])
        self.assertEqual(chip.register("WINDOW_DROPS"), 1)
        self.assertEqual(chip.register("CLUSTERS"), 2)

    def test_register_reads(self):
        chip = run_lines("latency 0", "depth 0xff", "cluster 1 1020 1 2 3 4 5")
        self.assertEqual(chip.read(0x00), 0x0100)
        self.assertEqual(chip.read(0x02), 0xFF)
        self.assertEqual(chip.read(0x03), 0)
        self.assertEqual(chip.read(0x04), 1000)
        self.assertEqual(chip.read(0x05), 1)
        self.assertEqual(chip.read(0x15), 1)
        self.assertEqual(chip.read(0x17), 1)
        self.assertEqual(chip.read(0x06), 0)

    def test_counters_wrap(self):
        chip = model.Chip()
        chip.counters["RECORDS"] = 0xFFFF
        chip.commit(model.Cluster(1, 10, 1, [50]))
        chip.idle(1000)
        self.assertEqual(chip.register("RECORDS"), 1)


class CaseParser(unittest.TestCase):
    def test_rejects_bad_lines(self):
        bad = [
            "cluster 1 100 256",
            "cluster 1 1024 5",
            "cluster 256 100 5",
            "cluster 1 100",
            "cluster 1 100 " + " ".join(["1"] * 17),
            "words ^10000",
            "reset spi",
            "latency 64",
            "frame 1",
        ]
        for line in bad:
            with self.subTest(line=line):
                with self.assertRaises(ValueError):
                    model.parse_case([line])

    def test_every_case_file_parses(self):
        files = sorted(CASES.glob("*.txt"))
        self.assertGreaterEqual(len(files), 10)
        for path in files:
            with self.subTest(case=path.name):
                self.assertTrue(model.load_case(path))


if __name__ == "__main__":
    unittest.main()
