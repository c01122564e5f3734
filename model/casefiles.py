import os

from model import card


def lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            yield number, line.split()


def read_access(path):
    arrivals = []
    for number, fields in lines(path):
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected idle, bytes and flag")
        idle, data, flag = fields
        if flag == "-":
            error_at = None
        elif flag.startswith("E"):
            error_at = int(flag[1:])
        else:
            raise ValueError(f"{path}:{number}: bad flag {flag}")
        wire = bytes.fromhex(data)
        if int(idle) < 12 or (error_at is not None and not 0 <= error_at < len(wire)):
            raise ValueError(f"{path}:{number}: idle below 12 or RX_ER offset outside the frame")
        arrivals.append(card.Arrival(0, len(arrivals), wire, int(idle), error_at))
    return arrivals


def read_pairs(path, address_digits, value_digits):
    pairs = []
    for number, fields in lines(path):
        if len(fields) != 2 or len(fields[0]) != address_digits or len(fields[1]) != value_digits:
            raise ValueError(f"{path}:{number}: expected {address_digits} and {value_digits} hex digits")
        pairs.append((int(fields[0], 16), int(fields[1], 16)))
    return pairs


def read_contexts(path):
    return read_pairs(path, 5, 9)


def read_registers(path):
    return read_pairs(path, 4, 8)


def read_timed_writes(path):
    """Register writes during traffic, (time in byte times, address, value), or none without the file."""
    if not os.path.exists(path):
        return []
    writes = []
    for number, fields in lines(path):
        if len(fields) != 3 or len(fields[1]) != 4 or len(fields[2]) != 8 or int(fields[0]) % card.BYTE_NS:
            raise ValueError(f"{path}:{number}: expected a time in ns, 4 and 8 hex digits")
        writes.append((int(fields[0]) // card.BYTE_NS, int(fields[1], 16), int(fields[2], 16)))
    return writes


def read_frame_writes(path):
    """Register writes placed inside a frame, (access port, frame number, address, value), or none without the
    file."""
    if not os.path.exists(path):
        return []
    writes = []
    for number, fields in lines(path):
        if len(fields) != 4 or len(fields[2]) != 4 or len(fields[3]) != 8:
            raise ValueError(f"{path}:{number}: expected port, frame number, 4 and 8 hex digits")
        writes.append((int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return writes


def read_expected(path):
    expected = {}
    for number, fields in lines(path):
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected port, queue and bytes")
        port, queue = int(fields[0]), int(fields[1])
        if not (0 <= port < card.WORKER_PORTS and 0 <= queue < card.QUEUES):
            raise ValueError(f"{path}:{number}: port or queue out of range")
        expected.setdefault((port, queue), []).append(bytes.fromhex(fields[2]))
    return expected


def read_counters(path):
    counters = {}
    for number, fields in lines(path):
        if len(fields) != 3 or card.COUNTER_NAMES.get(int(fields[0])) != fields[2]:
            raise ValueError(f"{path}:{number}: expected counter number, value and its name")
        counters[int(fields[0])] = int(fields[1])
    return counters


def read_case(directory):
    def path(name):
        return os.path.join(directory, name)
    return {
        "access": [read_access(path(f"access_{port}.txt")) for port in range(card.ACCESS_PORTS)],
        "contexts": read_contexts(path("contexts.txt")),
        "registers": read_registers(path("registers.txt")),
        "timed_writes": read_timed_writes(path("timed_writes.txt")),
        "frame_writes": read_frame_writes(path("frame_writes.txt")),
        "expected": read_expected(path("expected.txt")),
        "counters": read_counters(path("counters.txt")),
    }


def replay(case):
    """Run the model on the stimulus files of a case, as the testbench sees them."""
    model = card.Card(card.Registers(), card.ContextTable.from_image(case["contexts"]))
    model.scrub()
    model.write_registers(case["registers"])
    for time, address, value in case.get("timed_writes", []):
        model.write_at(time, [(address, value)])
    for port, number, address, value in case.get("frame_writes", []):
        model.write_in_frame(port, number, [(address, value)])
    model.run(case["access"])
    return model
