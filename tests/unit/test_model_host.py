import filecmp
import pathlib
import subprocess
import sys

import pytest

from model import card, casefiles, frames, generate, host

ROOT = pathlib.Path(__file__).resolve().parents[2]
HOST_CASES = ROOT / "tests" / "cases" / "host"
MASK_43 = (1 << 43) - 1


def reference_step(value):
    """xorshift with shifts 13, 7 and 17 on 64 bits, written out bit by bit."""
    bits = [(value >> position) & 1 for position in range(64)]
    for shift, left in ((13, True), (7, False), (17, True)):
        shifted = [0] * 64
        for position in range(64):
            source = position - shift if left else position + shift
            if 0 <= source < 64:
                shifted[position] = bits[source]
        bits = [a ^ b for a, b in zip(bits, shifted)]
    return sum(bit << position for position, bit in enumerate(bits))


def test_sequence_starts_with_the_loaded_value_and_steps_by_xorshift():
    seed = 0x2545F491
    sequence = host.InjectionSequence(seed)
    value = (~seed & 0xFFFFFFFF) << 32 | seed
    for _ in range(200):
        assert sequence.value == value
        sequence.draw(0)
        value = reference_step(value)


def test_draw_hit_and_position():
    sequence = host.InjectionSequence(7)
    positions = [sequence.draw(0xFFFFFFFF) for _ in range(2000)]
    assert all(0 <= position < 36 for position in positions)
    assert set(positions) == set(range(36))
    sequence = host.InjectionSequence(7)
    assert all(sequence.draw(0) is None for _ in range(2000))


def test_draw_compares_bits_31_to_0_against_36_times_the_rate():
    sequence = host.InjectionSequence(1)
    value = sequence.value
    low = value & 0xFFFFFFFF
    # the first value is {~1, 1}, so bits 31:0 are 1 and one unit of 36 times the rate is above it
    assert low == 1
    assert sequence.draw(0) is None
    sequence.load(1)
    assert sequence.draw(1) == ((value >> 32) & 0x7FF) * 36 >> 11


def test_seed_written_again_does_not_restart():
    model = host.host_card()
    model.write_registers([(0x0304, 5)])
    model.sequence.draw(0)
    state = model.sequence.value
    model.write_registers([(0x0304, 5)])
    assert model.sequence.value == state
    model.write_registers([(0x0304, 6)])
    assert model.sequence.value == (~6 & 0xFFFFFFFF) << 32 | 6


def committed_case(name):
    case = casefiles.read_case(ROOT / "tests" / "cases" / name)
    plain = casefiles.replay(case)
    model = host.host_card(card.Registers(), card.ContextTable.from_image(case["contexts"]))
    model.scrub()
    model.write_registers(case["registers"])
    model.run(case["access"])
    return plain, model


@pytest.mark.parametrize("name", ["smoke", "errors"])
def test_host_card_agrees_with_the_card_on_read_injection(name):
    plain, model = committed_case(name)
    assert model.expected() == plain.expected()
    assert model.deterministic_counters() == plain.deterministic_counters()


def session_frames(count, session_index=0x1234, seed=3):
    generator = generate.Generator(generate.profiles()["smoke"].scaled(4), seed)
    session = generator.random_session(session_index, card.ENCAP_PPPOE, 0)
    stream = [card.Arrival(0, number, generator.pppoe(session, 80, protocol=frames.PPP_IPV4, vlans=[]), idle=200)
              for number in range(count)]
    table = card.ContextTable()
    table.write(session.index, session.context())
    return session, [stream, [], [], []], table


def test_write_one_shot_lands_in_the_sram_and_the_next_lookup_corrects_it():
    session, streams, table = session_frames(3)
    model = host.host_card(card.Registers(), table)
    model.scrub()
    model.write_registers([(0x0301, 10), (0x0300, 0x5)])
    model.run(streams)
    first, second, third = model.lookups
    assert first["write_flip"] == 1 << 10 and first["status"] == "ok"
    assert second["status"] == "corrected" and second["write_flip"] == 0
    assert third["status"] == "ok"
    assert model.counters[96 + card.CNT_INJECTED] == 1
    assert model.counters[96 + card.CNT_CORRECTED] == 1
    assert [outcome.corrected for outcome in model.tagged] == [False, True, False]
    assert card.decode(model.contexts.read(session.index)) == (model.contexts.read(session.index)
                                                               & ((1 << card.DATA_BITS) - 1), "ok")


def test_write_two_bits_leave_the_context_uncorrectable():
    session, streams, table = session_frames(3)
    model = host.host_card(card.Registers(), table)
    model.scrub()
    model.write_registers([(0x0301, 40), (0x0302, 80), (0x0300, 0x6)])
    model.run(streams)
    assert [record["status"] for record in model.lookups] == ["ok", "uncorrectable", "uncorrectable"]
    assert [outcome.verdict for outcome in model.tagged] == ["pass", "uncorrectable", "uncorrectable"]
    assert model.counters[96 + card.CNT_UNCORRECTABLE] == 2


def test_write_group_of_four_words_is_not_injected_and_stays_armed():
    session, streams, table = session_frames(2)
    # a single-bit error in word 2, so the first lookup writes words 2 and 3
    table.write(session.index, session.context(), flip_bits=(80,))
    model = host.host_card(card.Registers(), table)
    model.scrubbed = True
    model.write_registers([(0x0301, 3), (0x0302, 40), (0x0300, 0x6)])
    model.run(streams)
    first, second = model.lookups
    assert first["status"] == "corrected" and first["write_flip"] == 0
    assert second["write_flip"] == 1 << 3 | 1 << 40
    assert model.counters[96 + card.CNT_INJECTED] == 1


def test_random_read_injection_follows_the_sequence():
    session, streams, table = session_frames(40)
    rate = 0x00E38E39
    model = host.host_card(card.Registers(), table)
    model.write_registers([(0x0304, 99), (0x0303, rate), (0x0300, 0xB)])
    model.run(streams)
    sequence = host.InjectionSequence(99)
    injected = 0
    for record in model.lookups:
        flip = 0
        for word in range(4):
            position = sequence.draw(rate)
            if position is not None:
                flip |= 1 << (36 * word + position)
        assert record["read_flip"] == flip
        injected += flip != 0
    assert model.counters[96 + card.CNT_INJECTED] == injected > 0


def test_scheduled_writes_apply_at_their_frame():
    session, streams, table = session_frames(6)
    model = host.host_card(card.Registers(), table)
    model.schedule_writes(lambda outcome: outcome.arrival.number >= 3, card.hash_seed_writes(0x00FF))
    model.run(streams)
    queues = [outcome.queue for outcome in model.tagged]
    assert queues[:3] == [card.queue_hash(session.index, 0)] * 3
    assert queues[3:] == [card.queue_hash(session.index, 0x00FF)] * 3
    assert [outcome.seq for outcome in model.tagged] == [0, 1, 2, 0, 1, 2]


def test_output_on_another_port_changes_only_the_addresses():
    plain, model = committed_case("smoke")
    outcome = next(outcome for outcome in model.tagged if outcome.output is not None)
    moved = host.output_on(model, outcome, (outcome.worker_port + 1) % 4)
    assert moved[12:-4] == outcome.output[12:-4]
    assert moved[:12] != outcome.output[:12]
    assert frames.fcs_ok(moved)


def test_access_rate():
    assert host.access_rate(0) == 0.0
    assert host.access_rate(0xFFFFFFFF) == 1.0
    assert host.access_rate(2 ** 32 // 288, words=1) == pytest.approx(1 / 8, rel=1e-6)


def test_committed_host_cases_regenerate(tmp_path):
    subprocess.run([sys.executable, str(HOST_CASES / "make_cases.py"), "--out", str(tmp_path)], check=True,
                   cwd=ROOT, capture_output=True)
    names = sorted(path.name for path in HOST_CASES.iterdir() if path.is_dir() and not path.name.startswith("__"))
    assert names == sorted(path.name for path in tmp_path.iterdir())
    for name in names:
        files = sorted(path.name for path in (HOST_CASES / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(HOST_CASES / name, tmp_path / name, files, shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


def test_host_case_banners():
    for path in HOST_CASES.glob("*/*.txt"):
        with open(path) as handle:
            assert handle.readline() == "# generated by python3 tests/cases/host/make_cases.py\n", path
