"""Checks of the table software against the plain longest-prefix match.

Run with ``python3 -m unittest discover model`` or ``python3 model/test_model.py``.
"""

import os
import random
import shutil
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eamt_model  # noqa: E402
import make_cases  # noqa: E402
from eamt_model import (  # noqa: E402
    IPV4, IPV6, LEVEL_WORDS, NUM_DOMAINS, RFC6052_PREFIX, Image, Mapping, decode_node,
    encode_entry, high_mask, lookup, reference_lookup)
from eamt_table import (  # noqa: E402
    RESERVE_NODES, ActiveTable, IsolationError, Table, TableError, TableFull, check_batch,
    check_mappings, domain_of, usage)


def random_domain(rnd):
    return (0x2001_0db8_0000 | rnd.getrandbits(16)) << 48 | rnd.getrandbits(48)


def random_mappings(rnd, count, domain_count, domains=None):
    if domains is None:
        domains = [random_domain(rnd) for _ in range(domain_count)]
    domain_count = len(domains)
    taken4, taken6, mappings = set(), set(), []
    while len(mappings) < count:
        len4 = rnd.choice([0, 1, 3, 4, 7, 8, 12, 16, 20, 24, 27, 28, 29, 31, 32, 32])
        len6 = rnd.choice([96 + len4, 96 + len4, 96 + len4 // 2, 96 + rnd.randrange(len4 + 1)])
        ipv4 = rnd.getrandbits(32)
        ipv6 = domains[len(mappings) % domain_count] << 32 | rnd.getrandbits(32)
        key4 = (ipv4 & high_mask(len4, 32), len4)
        key6 = (ipv6 & high_mask(len6, 128), len6)
        if key4 in taken4 or key6 in taken6:
            continue
        taken4.add(key4)
        taken6.add(key6)
        mappings.append(Mapping(ipv4, len4, ipv6, len6))
    return mappings


def random_keys(rnd, mappings, count):
    keys = []
    for _ in range(count):
        m = rnd.choice(mappings) if mappings else Mapping(0, 0, 1 << 127, 96)
        role = rnd.randrange(2)
        draw = rnd.random()
        if draw < 0.3:
            upper = rnd.getrandbits(96) << 32
            keys.append((IPV4, role, m.ipv4 ^ rnd.getrandbits(32 - m.len4) | upper))
        elif draw < 0.4:
            keys.append((IPV4, role, rnd.getrandbits(32)))
        elif draw < 0.7:
            keys.append((IPV6, role, m.ipv6 ^ rnd.getrandbits(128 - m.len6)))
        elif draw < 0.8:
            keys.append((IPV6, role, domain_of(m) << 32 | rnd.getrandbits(32)))
        elif draw < 0.9:
            keys.append((IPV6, role, RFC6052_PREFIX << 32 | (m.ipv4 ^ rnd.getrandbits(4))))
        else:
            keys.append((IPV6, role, rnd.getrandbits(128)))
    return keys


def disagreements(image, mappings, keys):
    wrong = []
    for key in keys:
        try:
            result = lookup(image, *key)
        except (eamt_model.UnknownRead, eamt_model.BadRecord) as error:
            result = error
        if result != reference_lookup(mappings, *key):
            wrong.append(key)
    return wrong


def changed(rnd, mappings, domain_count):
    """Remove, remap and add a few mappings, with new domains only while NUM_DOMAINS allows."""
    for _ in range(50):
        result = list(mappings)
        for m in rnd.sample(result, min(3, len(result))):
            result.remove(m)
        domains = sorted({domain_of(m) for m in result})
        fresh = min(domain_count, NUM_DOMAINS - len(domains))
        domains += [random_domain(rnd) for _ in range(fresh)]
        rnd.shuffle(domains)
        extra = random_mappings(rnd, 6, None, domains)
        for m in extra[:3]:
            if result:
                position = rnd.randrange(len(result))
                len6 = min(m.len6, 96 + result[position].len4)
                result[position] = result[position]._replace(
                    ipv6=m.ipv6 & high_mask(len6, 128), len6=len6)
        result += extra[3:]
        try:
            result = check_mappings(result)
        except TableError:
            continue
        if result != list(mappings):
            return result
    raise AssertionError("no valid change of %d mappings found" % len(mappings))


class EncodedTable(unittest.TestCase):

    def run_sequence(self, seed, count, domain_count, steps):
        rnd = random.Random(seed)
        table = Table()
        mappings = random_mappings(rnd, count, domain_count)
        table.update(mappings)
        for _ in range(steps):
            mappings = changed(rnd, mappings, domain_count)
            table.update(mappings)
        keys = random_keys(rnd, [m for g in table.generations for m in g.mappings], 250)
        for number, generation in enumerate(table.generations):
            self.assertEqual(disagreements(generation.image, generation.mappings, keys), [],
                             "seed %d generation %d" % (seed, number))
        return table, keys

    def test_random_tables(self):
        for seed in range(max(8, NUM_DOMAINS)):
            self.run_sequence(seed, 5 + 6 * seed, 1 + seed % NUM_DOMAINS, 3)

    def test_full_table_then_remap(self):
        rnd = random.Random(99)
        table, _ = self.run_sequence(99, 128, NUM_DOMAINS, 0)
        loaded = len(table.batches)
        mappings = list(table.generations[-1].mappings)
        mappings[5] = mappings[5]._replace(ipv6=mappings[5].ipv6 ^ 1 << (128 - mappings[5].len6))
        table.update(mappings)
        self.assertEqual(len(table.batches), loaded + 1)
        keys = random_keys(rnd, mappings, 300)
        self.assertEqual(disagreements(table.generations[-1].image, mappings, keys), [])

    def test_batches_keep_the_active_version(self):
        table, keys = self.run_sequence(11, 40, 4, 3)
        for number, entries in enumerate(table.batches):
            self.assertTrue(1 <= len(entries) <= 256)
            image = table.generations[number].image.snapshot()
            check_batch(image, entries)
            before = [lookup(image, *key) for key in keys]
            image.begin_batch()
            for entry in entries:
                image.write(entry)
            self.assertEqual([lookup(image, *key) for key in keys], before,
                             "batch %d" % (number + 1))

    def test_wrong_popcount_is_seen(self):
        table, keys = self.run_sequence(5, 30, 3, 0)
        generation = table.generations[-1]
        real = eamt_model.popcount
        with mock.patch.object(eamt_model, "popcount", lambda value: real(value) + (value > 2)):
            self.assertNotEqual(disagreements(generation.image, generation.mappings, keys), [])

    def test_wrong_child_base_is_seen(self):
        table, keys = self.run_sequence(6, 30, 3, 0)
        generation = table.generations[-1]
        image = generation.image.snapshot()
        bank = image.active
        child_bitmap, prefix_bitmap, child_base, result_base = decode_node(bank.root4)
        self.assertGreater(bin(child_bitmap).count("1"), 1)
        bank.root4 = eamt_model.encode_node(child_bitmap, prefix_bitmap, child_base + 1,
                                            result_base)
        self.assertNotEqual(disagreements(image, generation.mappings, keys), [])


class Refusals(unittest.TestCase):

    def setUp(self):
        self.good = random_mappings(random.Random(1), 128, NUM_DOMAINS)

    def test_good_list_is_taken(self):
        self.assertEqual(len({domain_of(m) for m in self.good}), NUM_DOMAINS)
        self.assertEqual(len(check_mappings(self.good)), 128)
        self.assertEqual(len(check_mappings(self.good + self.good[:3])), 128)

    def test_more_than_128_mappings(self):
        extra = random_mappings(random.Random(2), 129, NUM_DOMAINS)
        self.assertRaises(TableError, check_mappings, extra)

    def test_more_than_num_domains(self):
        mappings = random_mappings(random.Random(3), 20, NUM_DOMAINS + 1)
        self.assertEqual(len({domain_of(m) for m in mappings}), NUM_DOMAINS + 1)
        self.assertRaises(TableError, check_mappings, mappings)

    def test_rfc6052_domain(self):
        inside = Mapping(0xC0000200, 24, RFC6052_PREFIX << 32 | 0xC0000200, 120)
        self.assertRaises(TableError, check_mappings, self.good[:10] + [inside])

    def test_short_ipv6_prefix(self):
        short = self.good[0]._replace(len6=95)
        self.assertRaises(TableError, check_mappings, self.good[1:10] + [short])

    def test_ipv4_suffix_longer_than_ipv6_suffix(self):
        long4 = Mapping(0xC0000200, 24, domain_of(self.good[0]) << 32 | 0xC0000200, 121)
        self.assertRaises(TableError, check_mappings, self.good[:10] + [long4])
        self.assertEqual(len(check_mappings(self.good[:10] + [long4], suffix_rule=False)), 11)

    def test_same_ipv4_prefix_twice(self):
        other = self.good[1]._replace(ipv4=self.good[0].ipv4, len4=self.good[0].len4)
        self.assertRaises(TableError, check_mappings, [self.good[0], other])

    def test_same_ipv6_prefix_twice(self):
        other = self.good[1]._replace(ipv6=self.good[0].ipv6, len6=self.good[0].len6)
        self.assertRaises(TableError, check_mappings, [self.good[0], other])

    def test_update_refuses_and_keeps_table(self):
        table = Table()
        table.update(self.good[:10])
        bad = self.good[:10] + [self.good[11]._replace(len6=64)]
        self.assertRaises(TableError, table.update, bad)
        self.assertEqual(len(table.batches), 1)


class FreeSpace(unittest.TestCase):

    def dense(self, spread):
        rnd = random.Random(3)
        domains = [make_cases.v6("2001:db8:%x::" % (0x200 + i)) >> 32 for i in range(NUM_DOMAINS)]
        bases = [(base << 24, spread) for base in (10, 172, 192, 198)]
        lengths4 = [16, 20, 22, 24, 24, 26, 27, 28, 29, 30, 32, 32]
        taken4, taken6 = set(), set()
        return [make_cases.random_mapping(rnd, domains, taken4, taken6, bases, lengths4)
                for _ in range(128)]

    def test_table_without_reserve_is_refused(self):
        mappings = self.dense(8)
        self.assertGreater(max(usage(mappings)[0]), 224)
        table = Table()
        self.assertRaises(TableFull, table.update, mappings)
        self.assertEqual(table.batches, [])

    def test_table_with_reserve_is_taken(self):
        mappings = self.dense(14)
        self.assertLessEqual(max(usage(mappings)[0]), 224)
        table = Table()
        table.update(mappings)
        keys = random_keys(random.Random(5), mappings, 200)
        self.assertEqual(disagreements(table.image, mappings, keys), [])

    def test_single_changes_on_dense_table(self):
        rnd = random.Random(21)
        domains = [make_cases.v6("2001:db8:%x::" % (0x200 + i)) >> 32 for i in range(NUM_DOMAINS)]
        bases = [(base << 24, 10) for base in (10, 172, 192, 198)]
        lengths4 = [16, 20, 22, 24, 24, 26, 27, 28, 29, 30, 32, 32]
        taken4, taken6 = set(), set()

        # skip a draw that leaves less than the reserve, so the table is dense but taken
        mappings = []
        while len(mappings) < 128:
            m = make_cases.random_mapping(rnd, domains, taken4, taken6, bases, lengths4)
            if max(usage(mappings + [m])[0]) <= LEVEL_WORDS - RESERVE_NODES:
                mappings.append(m)
        self.assertGreater(max(usage(mappings)[0]), LEVEL_WORDS - RESERVE_NODES - 16)
        table = Table()
        table.update(mappings)
        compactions = refusals = 0
        for _ in range(100):
            wanted = list(mappings)
            position = rnd.randrange(len(wanted))
            if rnd.random() < 0.5:
                wanted[position] = make_cases.remapped(rnd, wanted[position], domains, taken6)
            else:
                wanted[position] = make_cases.random_mapping(rnd, domains, taken4, taken6,
                                                             bases, lengths4)
            before = len(table.batches)
            try:
                table.update(wanted)
            except TableFull as full:
                self.assertIsNone(full.level)
                self.assertEqual(len(table.batches), before)
                refusals += 1
                continue
            mappings = wanted
            generations = table.generations[before:]
            compactions += sum(1 for old, new in zip(generations, generations[1:])
                               if old.mappings == new.mappings)
        self.assertGreater(compactions, 0)
        self.assertLess(refusals, 10)
        keys = random_keys(rnd, mappings, 300)
        self.assertEqual(disagreements(table.image, mappings, keys), [])

    def test_compaction_clears_a_run(self):
        rnd = random.Random(12)
        mappings = random_mappings(rnd, 60, 4)
        table = Table()
        table.update(mappings)
        for level in (5, 0):
            active = ActiveTable(table.image)
            reached = active.results if level == 0 else active.nodes[level - 1]
            window = set(range(min(reached) + 3, min(reached) + 19))
            self.assertTrue(reached & window)
            before = len(table.batches)
            table.compact(level, 16, min(window))
            self.assertEqual(len(table.batches), before + 1)
            active = ActiveTable(table.image)
            reached = active.results if level == 0 else active.nodes[level - 1]
            self.assertFalse(reached & window)
        keys = random_keys(rnd, mappings, 300)
        self.assertEqual(disagreements(table.image, table.generations[-1].mappings, keys), [])


class Isolation(unittest.TestCase):

    def setUp(self):
        self.table = Table()
        self.table.update(random_mappings(random.Random(7), 20, 2))
        self.image = self.table.image
        self.active = ActiveTable(self.image)

    def test_software_batch_passes(self):
        mappings = changed(random.Random(8), self.table.generations[-1].mappings, 2)
        self.table.update(mappings)

    def test_node_write_into_active_version(self):
        level = max(range(7), key=lambda n: len(self.active.nodes[n]))
        address = min(self.active.nodes[level])
        entry = encode_entry(level, address, self.image.levels[level][address] ^ 1)
        self.assertRaises(IsolationError, check_batch, self.image, [entry])

    def test_result_write_into_active_version(self):
        index = min(self.active.results)
        data = self.image.results[index >> 2] ^ 1 << (8 * (index & 3))
        entry = encode_entry(7, index >> 2, data)
        self.assertRaises(IsolationError, check_batch, self.image, [entry])

    def test_record_write_into_active_copy(self):
        address = self.image.version << 7 | 3
        self.assertRaises(IsolationError, check_batch, self.image, [encode_entry(8, address, 0)])

    def test_ipv6_record_without_lower_half(self):
        address = (1 - self.image.version) << 7 | 3
        self.assertRaises(IsolationError, check_batch, self.image, [encode_entry(10, address, 0)])

    def test_free_space_write_passes(self):
        level = 6
        free = min(set(range(256)) - self.active.nodes[level])
        check_batch(self.image, [encode_entry(level, free, 0)])


class StagedCopy(unittest.TestCase):
    """Three batches in a row need the bank copy and the repeated record writes, and
    give the same tables whatever the SRAMs held after rst_n."""

    def sequence(self):
        rnd = random.Random(4)
        mappings = random_mappings(rnd, 18, 3)
        steps = [mappings[step::3] for step in range(3)]
        table = Table()
        for count in range(1, 4):
            table.update([m for step in steps[:count] for m in step])
        keys = random_keys(rnd, [m for step in steps for m in step], 300)
        return table, keys

    def replay(self, table, keys, image):
        wrong = 0
        for number, entries in enumerate(table.batches):
            image.apply_batch(entries)
            wrong += len(disagreements(image, table.generations[number + 1].mappings, keys))
        return wrong

    def test_with_copy(self):
        table, keys = self.sequence()
        self.assertEqual(self.replay(table, keys, Image()), 0)

    def test_from_stale_contents(self):
        table, keys = self.sequence()
        rnd = random.Random(9)
        image = Image()
        image.levels = [[rnd.getrandbits(64) for _ in range(256)] for _ in range(7)]
        image.results = [rnd.getrandbits(32) for _ in range(256)]
        image.record4 = [rnd.getrandbits(64) for _ in range(256)]
        image.record6 = [rnd.getrandbits(128) for _ in range(256)]
        self.assertEqual(self.replay(table, keys, image), 0)

    def test_without_bank_copy(self):
        table, keys = self.sequence()
        image = Image()
        image.begin_batch = lambda: None
        self.assertGreater(self.replay(table, keys, image), 0)

    def test_without_record_repeat(self):
        table, keys = self.sequence()
        for number in range(1, len(table.batches)):
            own = {entry & ~(1 << 103) for entry in table.batches[number - 1]
                   if entry >> 104 & 0xF in (8, 9, 10)}
            table.batches[number] = [entry for entry in table.batches[number]
                                     if entry & ~(1 << 103) not in own]
        self.assertGreater(self.replay(table, keys, Image()), 0)


class HoldingRegister(unittest.TestCase):
    """The IPv6 record holding register has no reset (Interface, table entries)."""

    def test_kept_across_reset(self):
        image = Image()
        image.write(encode_entry(eamt_model.TARGET_RECORD6_LOW, 0, 0x1111))
        image.reset()
        image.write(encode_entry(eamt_model.TARGET_RECORD6, 5, 0x2222))
        self.assertEqual(image.record6[5], 0x2222 << 64 | 0x1111)

    def test_undefined_before_the_first_low_half(self):
        image = Image()
        image.write(encode_entry(eamt_model.TARGET_RECORD6, 5, 0x2222))
        self.assertIsNone(image.record6[5])


class CaseFiles(unittest.TestCase):

    def test_cases_read_back(self):
        with tempfile.TemporaryDirectory() as folder:
            make_cases.overlap(folder)
            batches, slices = make_cases.read_case(os.path.join(folder, "overlap"))
            self.assertEqual(len(batches), 4)
            self.assertEqual(len(slices), 4)

    @staticmethod
    def replay_mismatches(batches, slices, seed, reset_after=None):
        """Keys whose answers differ from a replay of the batches over stale SRAMs."""
        rnd = random.Random(seed)
        image = Image()
        image.levels = [[rnd.getrandbits(64) for _ in range(256)] for _ in range(7)]
        image.results = [rnd.getrandbits(32) for _ in range(256)]
        images = [image.snapshot()]
        for number, entries in enumerate(batches):
            if number == reset_after:
                image.reset()
            image.apply_batch(entries)
            images.append(image.snapshot())
        wrong = 0
        for keys in slices:
            for family, role, _, addr, *answers in keys:
                try:
                    got = [tuple(lookup(generation, family, role, addr)) for generation in images]
                except eamt_model.UnknownRead:
                    got = None
                wrong += got != answers
        return wrong

    def test_committed_cases_replay(self):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        cases = sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))
        self.assertEqual(cases, sorted(case.__name__ for case in make_cases.CASES))
        for case in cases:
            batches, slices = make_cases.read_case(os.path.join(root, case))
            reset_after = make_cases.RESET_AFTER.get(case)
            self.assertEqual(self.replay_mismatches(batches, slices, 10, reset_after), 0, case)

    @staticmethod
    def differing_files(fresh, committed):
        names = []
        for case in make_cases.CASES:
            folder = os.path.join(fresh, case.__name__)
            for name in sorted(os.listdir(folder)):
                other = os.path.join(committed, case.__name__, name)
                with open(os.path.join(folder, name), "rb") as mine:
                    if not os.path.exists(other):
                        names.append(os.path.join(case.__name__, name))
                        continue
                    with open(other, "rb") as theirs:
                        if mine.read() != theirs.read():
                            names.append(os.path.join(case.__name__, name))
        return names

    def test_committed_cases_are_current(self):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh, tempfile.TemporaryDirectory() as stale:
            for case in make_cases.CASES:
                case(fresh)
            self.assertEqual(self.differing_files(fresh, root), [],
                             "tests/cases differs from python3 model/make_cases.py tests/cases")

            # one changed digit in a copy is seen
            copy = os.path.join(stale, "cases")
            shutil.copytree(fresh, copy)
            name = os.path.join(copy, "overlap", "keys1.txt")
            with open(name) as source:
                text = source.read()
            digit = text.rstrip()[-1]
            text = text.rstrip()[:-1] + ("1" if digit == "0" else "0") + "\n"
            with open(name, "w") as out:
                out.write(text)
            self.assertEqual(self.differing_files(fresh, copy), ["overlap/keys1.txt"])

    def test_replay_sees_a_wrong_entry(self):
        with tempfile.TemporaryDirectory() as folder:
            make_cases.overlap(folder)
            batches, slices = make_cases.read_case(os.path.join(folder, "overlap"))
        root_entry = next(i for i, entry in enumerate(batches[-1]) if entry >> 104 == 11)
        batches[-1][root_entry] ^= 1 << 31
        self.assertGreater(self.replay_mismatches(batches, slices, 10), 0)

    def test_bad_case_file_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            make_cases.overlap(folder)
            name = os.path.join(folder, "overlap", "keys2.txt")
            with open(name) as source:
                lines = source.readlines()
            lines[5] = lines[5].replace(" ", "  ", 1)
            with open(name, "w") as out:
                out.writelines(lines)
            self.assertRaises(ValueError, make_cases.read_case, os.path.join(folder, "overlap"))


if __name__ == "__main__":
    unittest.main()
