import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from schedclust import adversarial, core, generator, grouping  # noqa: E402
from schedclust.words import Hit  # noqa: E402


# far above any module's T, for the clustering rules without the cap
NO_CAP = 1 << 20


def report_for(module, cap=core.CAP):
    report = grouping.SplitReport()
    report.add(module.hits, core.run(module.hits, cap))
    return report


class Components(unittest.TestCase):
    def test_side_and_diagonal(self):
        hits = [Hit(10, 10, 0), Hit(11, 11, 0), Hit(12, 12, 0), Hit(10, 13, 0), Hit(20, 20, 0),
                Hit(20, 20, 5)]
        self.assertEqual(grouping.components(hits), [[0, 1, 2], [3], [4, 5]])

    def test_bounding_box(self):
        hits = [Hit(10, 10, 0), Hit(14, 12, 0)]
        self.assertEqual(grouping.bounding_box(hits, [0, 1]), (3, 5))


class Report(unittest.TestCase):
    def test_flagged_split(self):
        rng = random.Random(51)
        report = report_for(adversarial.core_order(adversarial.edge_right(rng, 1), rng))
        self.assertEqual((report.components, report.split, report.split_flagged,
                          report.split_unflagged, report.oversized), (2, 1, 1, 0, 1))

    def test_whole_clusters(self):
        rng = random.Random(52)
        for build in (adversarial.dense_pairs, adversarial.reload_order,
                      adversarial.double_column_pairs, adversarial.module_corners):
            module = adversarial.core_order(build(rng, 1), rng)
            report = report_for(module, NO_CAP)
            self.assertEqual(report.split, 0, build.__name__)
            self.assertEqual(report.flagged_clusters, 0, build.__name__)

            # dense_pairs reaches the cap, and every part it splits is flagged
            report = report_for(module)
            self.assertEqual(report.split_unflagged, 0, build.__name__)

    def test_duplicate_is_an_unflagged_split(self):
        rng = random.Random(53)
        report = report_for(adversarial.core_order(adversarial.duplicate_pixel(rng, 1), rng))
        self.assertEqual((report.split, report.split_unflagged), (3, 3))

    def test_capped_split_counts_as_flagged(self):
        rng = random.Random(54)
        module = adversarial.core_order(adversarial.column_stack(rng, 1), rng)
        report = report_for(module)
        self.assertEqual(report.split_unflagged, 0)
        self.assertGreater(report.capped, 0)

    def test_mix_splits_are_flagged(self):
        rng = random.Random(55)
        report = grouping.SplitReport()
        uncapped = grouping.SplitReport()
        for index in range(300):
            module = adversarial.core_order(generator.mix_module(rng, index)[0], rng)
            report.add(module.hits, core.run(module.hits))
            uncapped.add(module.hits, core.run(module.hits, NO_CAP))
        self.assertEqual(report.split_unflagged, 0)
        self.assertEqual(report.flagged_whole, 0)
        self.assertGreater(report.capped, 0)
        self.assertLessEqual(uncapped.split, uncapped.oversized)


if __name__ == "__main__":
    unittest.main()
