import copy
import filecmp
import importlib.util
import pathlib

import pytest

from model import card, casefiles, frames, traffic

ROOT = pathlib.Path(__file__).resolve().parents[2]
TRAFFIC = ROOT / "tests" / "cases" / "traffic"
TRAFFIC_CASES = ["exhaust", "hole", "overflow", "overflow_whole", "reset", "share"]

# the frame types of the testbench reference and the committed case that holds each
COVERAGE = {
    "vlan0": "smoke", "vlan1": "smoke", "vlan2": "smoke", "ppp_control": "smoke",
    "class0": "smoke", "class1": "smoke", "class2": "smoke", "class3": "smoke", "class4": "smoke",
    "class5": "smoke", "class6": "smoke", "invalid_context": "errors", "key_mismatch": "errors", "pfc": "errors",
    "max_length": "mixed", "over_length": "errors", "bad_fcs": "errors", "runt_tagged": "errors",
    "runt_untagged": "errors",
}


def load_generator():
    spec = importlib.util.spec_from_file_location("traffic_cases", TRAFFIC / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def replay(name, **flags):
    case = casefiles.read_case(ROOT / "tests" / "cases" / name)
    model = traffic.TrafficCard(card.Registers(), card.ContextTable.from_image(case["contexts"]), **flags)
    model.scrub()
    model.write_registers(case["registers"])
    model.run(copy.deepcopy(case["access"]))
    return case, model


def tag_of(output):
    return frames.dissect_output(output)["tag"]


def test_without_flags_it_is_the_card():
    case, model = replay("errors")
    assert model.expected() == case["expected"]
    assert model.deterministic_counters() == case["counters"]


def first_good_session_frame(model):
    return next(outcome for outcome in model.tagged
                if outcome.output is not None and outcome.parse.encap != card.ENCAP_NONE)


def later_in_queue(model, outcome):
    return [other for other in model.tagged if other.queue == outcome.queue and other.order > outcome.order
            and other.output is not None]


def test_overflowed_frame_is_tagged_counted_and_dropped():
    _, plain = replay("smoke")
    chosen = first_good_session_frame(plain)
    key = (chosen.arrival.port, chosen.arrival.number)
    _, model = replay("smoke", overflow={key})
    cut = next(outcome for outcome in model.tagged if (outcome.arrival.port, outcome.arrival.number) == key)
    assert cut.output is None and cut.seq == chosen.seq
    counters = model.counters
    assert counters[card.access_counter(key[0], card.CNT_RX_OVERFLOWS)] == 1
    assert counters[card.CNT_WINDOW_BASE + card.CNT_DROPPED_RELEASES] == 1
    assert sum(counters[card.access_counter(port, card.CNT_RX_OVERFLOWS)] for port in range(4)) == 1
    assert counters[card.access_counter(key[0], card.CNT_RX_FCS_ERRORS)] == 0
    for other in later_in_queue(model, cut)[:1]:
        assert tag_of(other.output)["seq"] == (cut.seq + 1) & 0xFFFF
    assert card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS not in model.deterministic_counters()


def test_expired_frame_counts_hole_timeout_and_stale_end_report_only():
    _, plain = replay("smoke")
    chosen = first_good_session_frame(plain)
    key = (chosen.arrival.port, chosen.arrival.number)
    _, model = replay("smoke", expired={key})
    counters = model.deterministic_counters()
    assert counters[card.CNT_WINDOW_BASE + card.CNT_HOLE_TIMEOUTS] == 1
    assert counters[card.CNT_WINDOW_BASE + card.CNT_DROPPED_RELEASES] == 0
    assert counters[card.CNT_WINDOW_BASE + card.CNT_LATE_VERDICTS] == 0
    assert counters[card.access_counter(key[0], card.CNT_STALE_END_REPORTS)] == 1
    assert counters[card.CNT_WINDOW_BASE + card.CNT_RELEASED] == plain.counters[card.CNT_WINDOW_BASE
                                                                                  + card.CNT_RELEASED] - 1
    assert sum(len(outputs) for outputs in model.expected().values()) == \
        sum(len(outputs) for outputs in plain.expected().values()) - 1


def test_expiry_of_an_untagged_frame_is_refused():
    _, plain = replay("errors")
    dropped = next(outcome for outcome in plain.outcomes if outcome.parse.outcome != "tagged")
    with pytest.raises(ValueError):
        replay("errors", expired={(dropped.arrival.port, dropped.arrival.number)})


def test_expiry_of_a_failed_lookup_is_refused():
    _, plain = replay("errors")
    failed = next(outcome for outcome in plain.tagged if outcome.verdict not in (None, "pass"))
    with pytest.raises(ValueError):
        replay("errors", expired={(failed.arrival.port, failed.arrival.number)})


@pytest.mark.parametrize("frame_type", sorted(COVERAGE))
def test_committed_case_holds_its_frame_type(frame_type):
    _, model = replay(COVERAGE[frame_type])
    assert traffic.frame_types(model)[frame_type] > 0


def test_frame_types_see_a_missing_type():
    _, model = replay("minimum")
    found = traffic.frame_types(model)
    assert found["class2"] == 0 and found["bad_fcs"] == 0 and found["ppp_control"] == 0
    assert found["vlan0"] > 0


def test_traffic_cases_are_what_their_generator_writes(tmp_path):
    generator = load_generator()
    assert generator.main(["--out", str(tmp_path)]) == 0
    for name in TRAFFIC_CASES:
        committed = sorted(path.name for path in (TRAFFIC / name).iterdir())
        assert committed == sorted(path.name for path in (tmp_path / name).iterdir())
        for file_name in committed:
            assert filecmp.cmp(TRAFFIC / name / file_name, tmp_path / name / file_name, shallow=False), \
                f"{name}/{file_name}"
            with open(TRAFFIC / name / file_name) as handle:
                assert handle.readline() == f"# generated by python3 tests/cases/traffic/make_cases.py {name}\n"


def test_overflow_case_cuts_the_third_held_frame():
    case, model = replay("traffic/overflow", overflow={(0, 2)})
    assert model.expected() == case["expected"]
    assert case["counters"][card.access_counter(0, card.CNT_RX_OVERFLOWS)] == 1
    held = case["access"][0][:3]
    assert all(len(arrival.wire) == frames.MAX_FRAME for arrival in held)


def test_hole_case_expires_only_long_frames():
    case, _ = replay("traffic/hole")
    long_frames = {(port, number) for port, stream in enumerate(case["access"])
                   for number, arrival in enumerate(stream) if len(arrival.wire) == frames.MAX_FRAME}
    others = [len(arrival.wire) for stream in case["access"] for arrival in stream
              if len(arrival.wire) != frames.MAX_FRAME]
    # every other frame is on the wire for less than the forced timeout of 40 ticks (7.1 us)
    assert long_frames and max(others) * card.BYTE_NS < 40 * 16 * 1000 / 90 - 1000
    _, model = replay("traffic/hole", expired=long_frames)
    assert model.expected() == case["expected"]
    assert case["counters"][card.CNT_WINDOW_BASE + card.CNT_HOLE_TIMEOUTS] == len(long_frames)


def test_discarded_frames_count_as_receive_discards_without_a_tag():
    case, model = replay("traffic/overflow_whole", overflow={(0, 2)}, discarded={(0, 3), (0, 4)})
    assert model.expected() == case["expected"]
    counters = case["counters"]
    assert counters[card.access_counter(0, card.CNT_RX_FRAMES)] == 4
    assert counters[card.access_counter(0, card.CNT_RX_OVERFLOWS)] == 1
    assert counters[card.access_counter(0, card.CNT_RX_DISCARDS)] == 2
    assert counters[card.access_counter(0, card.CNT_PPPOE_FRAMES)] == 4
    assert [outcome.arrival.number for outcome in model.tagged if outcome.arrival.port == 0] == [0, 1, 2, 5]
