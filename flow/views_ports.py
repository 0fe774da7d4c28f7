import bisect
import os
import re
import sys

views = os.environ["VIEWS"]
work = os.environ["WORK"]
corners = ["slow", "typ", "fast"]

# (interface, direction, port pattern, clock)
interfaces = [
    ("drain", "input", r"drain\[\d+\]", "clk_core"),
    ("ctrl_* inputs", "input", r"ctrl_\w+(\[\d+\])?", "clk_ctrl"),
    ("time_gray", "output", r"time_gray\[\d+\]", "clk_core"),
    ("link_data", "output", r"link_data\[\d+\]", "clk_core"),
    ("ctrl_* outputs", "output", r"ctrl_\w+(\[\d+\])?", "clk_ctrl"),
]


def fail(message):
    print(f"views_ports: {message}")
    sys.exit(1)


# LIBERTY
# The model's own writer uses groups, simple attributes and complex
# attributes with quoted lists, which is all that is read here.
def parse_liberty(path):
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S).replace("\\\n", "")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                body["attributes"][name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"unexpected {tokens[position + 1]!r} after {name}")
            position += 2
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                child.update(kind=name, arguments=arguments)
                body["groups"].append(child)
            else:
                body["attributes"][name] = arguments
                if tokens[position] == ";":
                    position += 1
        return body

    tokens.append("}")
    library = group_body()["groups"][0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["arguments"][0]] = pin
    return pins


def numbers(attribute):
    return [float(value) for value in attribute[0].split(",")]


def at_load(timing, load):
    worst = None
    for table in ("cell_rise", "cell_fall"):
        group = next(group for group in timing["groups"] if group["kind"] == table)
        loads = numbers(group["attributes"]["index_1"])
        values = numbers(group["attributes"]["values"])
        step = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
        fraction = (load - loads[step - 1]) / (loads[step] - loads[step - 1])
        value = values[step - 1] + fraction * (values[step] - values[step - 1])
        worst = value if worst is None else max(worst, value)
    return worst


# BUDGETS
# The hand-off SDC is read for the budgets, periods and loads, with one line
# a port as write_sdc gives them.
periods, budgets, loads = {}, {}, {}
try:
    with open(os.path.join(views, "coyote_rdo_func.sdc")) as channel:
        sdc = channel.readlines()
except OSError as error:
    fail(str(error))
for line in sdc:
    match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
    if match:
        periods[match.group(1)] = float(match.group(2))
    match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$", line)
    if match:
        budgets[match.group(4)] = (match.group(1), match.group(3), float(match.group(2)))
    match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
    if match:
        loads[match.group(2)] = float(match.group(1))
if not budgets or not periods:
    fail("no port budgets or clocks in coyote_rdo_func.sdc")

# FIGURES
rows = []
for corner in corners:
    try:
        pins = parse_liberty(os.path.join(views, f"coyote_rdo_{corner}.lib"))
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        fail(f"coyote_rdo_{corner}.lib: {error!r}")
    arrivals = {}
    try:
        with open(os.path.join(work, f"arrival_{corner}.txt")) as channel:
            for line in channel:
                clock, value = line.split()
                arrivals[clock] = float(value)
    except (OSError, ValueError) as error:
        fail(f"mean clock arrival at {corner}: {error}")
    for interface, direction, pattern, clock in interfaces:
        ports = sorted(port for port, (kind, port_clock, _) in budgets.items()
                       if kind == direction and port_clock == clock and re.fullmatch(pattern, port))
        shares = {budgets[port][2] for port in ports}
        if len(shares) != 1:
            fail(f"{interface}: {len(shares)} different budgets over {len(ports)} ports")
        share = shares.pop()
        worst, timed = None, 0
        for port in ports:
            timings = [group for group in pins.get(port, {"groups": []})["groups"]
                       if group["kind"] == "timing" and group["attributes"].get("related_pin") == clock]
            if direction == "input":
                figures = [value for timing in timings if timing["attributes"].get("timing_type") == "setup_rising"
                           for group in timing["groups"] if group["kind"] in ("rise_constraint", "fall_constraint")
                           for value in numbers(group["attributes"]["values"])]
            else:
                if port not in loads:
                    fail(f"{port}: no set_load in coyote_rdo_func.sdc")
                figures = [at_load(timing, loads[port]) for timing in timings
                           if timing["attributes"].get("timing_type") == "rising_edge"]
            if figures:
                timed += 1
                worst = max(figures) if worst is None else max(worst, *figures)
        if worst is None:
            fail(f"{interface}: no {clock} arc at {corner} in the model")
        if clock not in periods or clock not in arrivals:
            fail(f"{interface}: no period or mean arrival of {clock} at {corner}")
        period, arrival = periods[clock], arrivals[clock]
        available = period - worst - arrival if direction == "input" else period + arrival - worst
        rows.append((interface, f"{timed}/{len(ports)}", clock, corner,
                     "setup" if direction == "input" else "clock to output",
                     worst, arrival, available, share, available - share))

# TABLE
header = ("interface", "timed", "clock", "corner", "model arc", "ns", "mean arrival",
          "left to chip", "outside share", "spare")
widths = (-15, 6, -8, -6, -15, 7, 12, 12, 13, 7)
lines = [header] + [row[:5] + tuple(f"{value:.3f}" for value in row[5:]) for row in rows]
text = "".join(" ".join(f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}"
                        for cell, width in zip(line, widths)).rstrip() + "\n" for line in lines)
with open(os.path.join(views, "coyote_rdo_ports.txt"), "w") as channel:
    channel.write(text)
print(text, end="")
