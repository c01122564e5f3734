import pytest

from model import card, generate, host
from model.card import Arrival

PENDING = card.QUEUE_MAP_PENDING


def entry(queue):
    return card.QUEUE_MAP_BASE + queue


def test_pending_register_is_read_only():
    registers = card.Registers()
    registers.write(PENDING, 0x1FF)
    assert registers == card.Registers()
    model = host.host_card()
    model.write_registers([(PENDING, 5)])
    assert model.registers == card.Registers()


def test_reads_return_the_last_written_value():
    queue_map = host.QueueMap()
    queue_map.write(0, 7, 1)
    queue_map.write(100, 7, 2)
    assert queue_map.read(101, entry(7)) == 2
    assert queue_map.port(7, 101) == 1
    assert queue_map.read(101, PENDING) == 1
    queue_map.write(200, 7, 0)
    assert queue_map.read(201, entry(7)) == 0
    assert queue_map.read(0, entry(8)) == 0


def test_idle_queue_takes_its_value_at_the_write_and_the_port_settles_eight_cycles_later():
    queue_map = host.QueueMap()
    queue_map.write(40, 5, 3)
    queue_map.advance(10000)
    assert queue_map.applications == [(40, 5, 3)]
    assert queue_map.port(5, 40 + host.PORT_SETTLE - 1) == 1
    assert queue_map.port(5, 40 + host.PORT_SETTLE) == 3


def test_write_to_a_pending_queue_replaces_the_value_and_keeps_its_due_time():
    queue_map = host.QueueMap()
    queue_map.write(0, 9, 2)
    queue_map.write(100, 9, 3)
    queue_map.write(300, 9, 0)
    queue_map.write(700, 9, 2)
    assert queue_map.read(701, PENDING) == 1
    queue_map.advance(10000)
    assert queue_map.applications == [(0, 9, 2), (900, 9, 2)]
    assert queue_map.read(10000, PENDING) == 0


def test_value_falls_due_at_the_later_of_its_write_and_900_cycles_after_the_last_application():
    queue_map = host.QueueMap()
    queue_map.write(0, 3, 0)
    queue_map.write(500, 3, 1)
    queue_map.advance(2000)
    queue_map.write(2000, 3, 2)
    queue_map.advance(10000)
    assert queue_map.applications == [(0, 3, 0), (900, 3, 1), (2000, 3, 2)]


def test_values_are_applied_in_due_order_at_least_25_cycles_apart():
    queue_map = host.QueueMap()
    # queues 0 to 3 fall due through their writes 2 cycles apart and wait for the spacing
    for number in range(4):
        queue_map.write(2 * number, number, 3 - number)
    queue_map.advance(10000)
    assert queue_map.applications == [(0, 0, 3), (25, 1, 2), (50, 2, 1), (75, 3, 0)]


def test_tie_goes_to_the_value_due_through_its_write():
    queue_map = host.QueueMap()
    queue_map.write(0, 1, 2)
    queue_map.write(100, 1, 3)
    # queue 2 falls due through its write in cycle 900, queue 1 through the expiry of cycle 0
    queue_map.write(900, 2, 0)
    queue_map.advance(10000)
    assert queue_map.applications == [(0, 1, 2), (900, 2, 0), (925, 1, 3)]


def test_write_in_the_cycle_of_its_application_is_due_900_cycles_later():
    queue_map = host.QueueMap()
    queue_map.write(0, 4, 1)
    queue_map.write(10, 4, 2)
    queue_map.write(900, 4, 3)
    queue_map.advance(10000)
    assert queue_map.applications == [(0, 4, 1), (900, 4, 2), (1800, 4, 3)]


def test_core_reset_clears_every_pending_value_and_delays_takes_to_the_end_of_the_initialisation():
    queue_map = host.QueueMap()
    queue_map.write(0, 6, 1)
    queue_map.write(10, 6, 3)
    queue_map.write(20, 7, 0)
    queue_map.write(30, 7, 1)
    assert queue_map.read(40, PENDING) == 2
    queue_map.reset(100)
    assert queue_map.read(100, PENDING) == 0
    assert queue_map.read(100, entry(6)) == 2
    assert queue_map.port(6, 100) == 2
    queue_map.write(120, 8, 1)
    queue_map.write(150, 9, 2)
    queue_map.advance(10000)
    assert queue_map.applications[-2:] == [(100 + host.INITIALISATION, 8, 1), (100 + host.INITIALISATION + 25, 9, 2)]
    assert [application[1] for application in queue_map.applications] == [6, 7, 8, 9]


def design_review_writes():
    """Writes 25 cycles apart to queues 0 to 16, again to the same queues, then to new queues from cycle 871."""
    writes = []
    cycle = 0
    for round_number in range(2):
        for queue in range(17):
            writes.append((cycle, queue, (queue + round_number + 1) % 4))
            cycle += 25
    cycle = 871
    writes = [write for write in writes if write[0] < cycle]
    for queue in range(17, 40):
        writes.append((cycle, queue, queue % 4 ^ 1))
        cycle += 25
    return writes


def test_design_review_pattern_loses_no_write_and_keeps_the_spacing():
    writes = design_review_writes()
    queue_map = host.QueueMap()
    for cycle, queue, port in writes:
        queue_map.write(cycle, queue, port)
    queue_map.advance(float("inf"))
    applications = queue_map.applications

    last_written = {}
    for _, queue, port in writes:
        last_written[queue] = port
    last_applied = {queue: port for _, queue, port in applications}
    assert last_applied == last_written
    assert queue_map.read(applications[-1][0], PENDING) == 0

    takes = [cycle for cycle, _, _ in applications]
    assert all(second - first >= host.TAKE_SPACING for first, second in zip(takes, takes[1:]))
    by_queue = {}
    for cycle, queue, _ in applications:
        by_queue.setdefault(queue, []).append(cycle)
    assert all(second - first >= host.QUEUE_SPACING for cycles in by_queue.values()
               for first, second in zip(cycles, cycles[1:]))
    # no value waits longer than the interface's bound of 1,829 cycles less the two register stages
    for cycle, queue, _ in writes:
        assert any(cycle <= take <= cycle + 1827 for take in by_queue[queue])


# frames against the tolerances of the card

def session_stream(count, spacing):
    generator = generate.Generator(generate.profiles()["smoke"].scaled(4), 5)
    session = generator.random_session(0x2345, card.ENCAP_PPPOE, 0)
    wire = generator.pppoe(session, 80, protocol=card.frames.PPP_IPV4, vlans=[])
    stream = [Arrival(0, number, wire, idle=spacing if number else 100) for number in range(count)]
    table = card.ContextTable()
    table.write(session.index, session.context())
    return session, [stream, [], [], []], table


def run_with_writes(writes, count=40, spacing=600):
    """Writes of (cycle, offset from the queue's reset port) for the queue of one session."""
    session, streams, table = session_stream(count, spacing)
    model = host.host_card(card.Registers(), table)
    model.scrub()
    queue = card.queue_hash(session.index, 0)
    model.schedule_map_writes([(cycle, queue, (queue + offset) % 4) for cycle, offset in writes])
    model.run(streams)
    return queue, model


def test_frames_take_the_port_in_force_at_their_tagging():
    queue, model = run_with_writes([(2450, 1)], count=20, spacing=1200)
    old, new = queue % 4, (queue + 1) % 4
    ports = [outcome.worker_port for outcome in model.tagged]
    tags = [host.core_cycles(outcome.arrival.tag_time) for outcome in model.tagged]
    earliest, latest = model.timeline.applications[0][:2]
    assert all(port == old for port, tag in zip(ports, tags) if tag < earliest)
    assert all(port == new for port, tag in zip(ports, tags) if tag > latest)
    assert ports[0] == old and ports[-1] == new
    assert sorted(model.expected()) == sorted([(old, queue), (new, queue)])


def test_frame_released_near_a_remap_is_refused():
    with pytest.raises(card.Uncertain, match="released before or after its remap"):
        run_with_writes([(2000, 1)], count=40, spacing=100)


def test_write_of_an_equal_value_holds_without_a_tolerance():
    queue, model = run_with_writes([(2000, 0), (2300, 0)], count=40, spacing=100)
    assert len(model.timeline.applications) == 2
    assert {outcome.worker_port for outcome in model.tagged} == {queue % 4}


def test_write_that_may_land_on_either_side_of_a_take_must_write_the_taken_value():
    ports = [q % 4 for q in range(256)]
    with pytest.raises(card.Uncertain, match="may be 3 or 2"):
        host.MapTimeline(ports, [(0, 10, 1), (300, 10, 3), (880, 10, 2), (1100, 10, 2)])
    with pytest.raises(card.Uncertain, match="may be taken"):
        host.MapTimeline(ports, [(0, 10, 1), (300, 10, 2), (950, 10, 3), (1300, 10, 3)])
    with pytest.raises(card.Uncertain, match="keeps the next take"):
        host.MapTimeline(ports, [(0, 10, 1), (300, 10, 2), (880, 10, 2)])
    timeline = host.MapTimeline(ports, [(0, 10, 1), (300, 10, 2), (880, 10, 2), (1100, 10, 2)])
    assert [application[2:4] for application in timeline.applications] == [(10, 1), (10, 2), (10, 2)]


def test_writes_of_two_queues_within_the_write_tolerance_are_refused():
    with pytest.raises(card.Uncertain, match="either order"):
        host.MapTimeline([q % 4 for q in range(256)], [(0, 10, 1), (50, 11, 2)])


def test_pending_count_is_given_only_where_certain():
    timeline = host.MapTimeline([q % 4 for q in range(256)], [(0, 10, 1), (300, 10, 2), (600, 10, 3)])
    assert timeline.pending(500, 550) == 1
    assert timeline.pending(880, 950) is None
    assert timeline.pending(1200, 1300) == 0


def test_map_write_at_a_tagging_point_is_refused():
    session, streams, table = session_stream(4, 200)
    model = host.host_card(card.Registers(), table)
    model.schedule_writes(lambda outcome: outcome.arrival.number == 2, [(entry(3), 1)])
    with pytest.raises(NotImplementedError):
        model.run(streams)
