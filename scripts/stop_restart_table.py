#!/usr/bin/env python3
# Stop and restart results table

import argparse
import itertools
import re
import sys

CLOCKS = ("clk_adc", "clk_fec", "clk_core")
RESETS = ("rst_core_n", "rst_cfg_n", "rst_adc_n", "rst_fec_n")
# Minimum reset lengths of the interface specification, in ns
MINIMUM_NS = {"rst_core_n": 25.0, "rst_cfg_n": 50.0, "rst_adc_n": 10.4, "rst_fec_n": 10.0}
ORDERS = 6
KNOWN_EVENTS = {
    "start", "order", "stop", "restart", "reset_asserted", "reset_released", "erasure", "erased",
    "cut", "lost", "broken", "matched", "unchecked", "mismatch", "compare", "order_end", "done",
}

EVENT_LINE = re.compile(r"^EVENT order=(\d+) cycle=(\d+) time_ns=([0-9.]+) event=(\w+)((?: \w+=\S+)*)\s*$")
HEADER_LINE = re.compile(r"^run stop_restart: seed (\d+), clk_core period ([0-9.]+) ns")
FIGURE_LINE = re.compile(r"^FIGURE stop_restart_cycles (\d+)\s*$")


class LogError(Exception):
    pass


def parse_log(path):
    events = []
    header = None
    figure = None
    passed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("EVENT"):
                match = EVENT_LINE.match(line)
                if not match or match.group(4) not in KNOWN_EVENTS:
                    raise LogError(f"line {number}: unreadable event line: {line.strip()}")
                fields = dict(item.split("=", 1) for item in match.group(5).split())
                fields.update(order=int(match.group(1)), cycle=int(match.group(2)),
                              time_ns=float(match.group(3)), event=match.group(4))
                events.append(fields)
            elif HEADER_LINE.match(line):
                header = HEADER_LINE.match(line)
            elif FIGURE_LINE.match(line):
                figure = int(FIGURE_LINE.match(line).group(1))
            elif line.startswith("BENCH FAIL") or line.startswith("BENCH ERROR"):
                raise LogError(f"line {number}: the run failed: {line.strip()}")
            elif line.strip() == "BENCH PASS":
                passed = True
    if header is None:
        raise LogError("no 'run stop_restart' line, so this is not the log of that run")
    if figure is None:
        raise LogError("no FIGURE stop_restart_cycles line")
    if not passed:
        raise LogError("no BENCH PASS line")
    return events, header, figure


def only(events, kind, **match):
    found = [e for e in events if e["event"] == kind and all(e.get(k) == v for k, v in match.items())]
    if len(found) != 1:
        where = "".join(f" {k}={v}" for k, v in match.items())
        order = f" in order {events[0]['order']}" if events else ""
        raise LogError(f"expected one '{kind}' event{where}{order}, found {len(found)}")
    return found[0]


def check_resets(events, order):
    """Reset lengths of one order, and whether the four were asserted together."""
    resets = {}
    for reset in RESETS:
        asserted = only(events, "reset_asserted", reset=reset)
        released = only(events, "reset_released", reset=reset)
        length = float(released["length_ns"])
        if length < MINIMUM_NS[reset] - 0.05:
            raise LogError(f"order {order}: {reset} held {length:.1f} ns, under its minimum of "
                           f"{MINIMUM_NS[reset]:.1f} ns")
        resets[reset] = (asserted, length)
    starts = {resets[r][0]["time_ns"] for r in RESETS}
    together = len(starts) == 1
    first = min(resets[r][0]["cycle"] for r in RESETS)
    return first, together, {r: resets[r][1] for r in RESETS}


def read_orders(events, figure):
    by_order = {}
    for event in events:
        by_order.setdefault(event["order"], []).append(event)
    if sorted(by_order) != list(range(ORDERS + 1)):
        raise LogError(f"events for orders {sorted(by_order)}, expected 0 to {ORDERS}")

    # Power-up reset and the cycles before the first order
    _, together, _ = check_resets(by_order[0], 0)
    if not together:
        raise LogError("order 0: the four resets were not asserted together at power-up")
    total = int(only(by_order[0], "start")["cycles"])

    rows = []
    for order in range(1, ORDERS + 1):
        events = by_order[order]
        clocks = only(events, "order")["clocks"].split(",")
        if sorted(clocks) != sorted(CLOCKS):
            raise LogError(f"order {order}: clocks {clocks}")
        stops = [e for e in events if e["event"] == "stop"]
        restarts = [e for e in events if e["event"] == "restart"]
        if [e["clock"] for e in stops] != clocks:
            raise LogError(f"order {order}: clocks stopped as {[e['clock'] for e in stops]}, not {clocks}")
        if [e["clock"] for e in restarts] != clocks:
            raise LogError(f"order {order}: clocks restarted as {[e['clock'] for e in restarts]}, "
                           f"not {clocks}")
        reset_cycle, together, lengths = check_resets(events, order)
        compare = only(events, "compare")
        cycles = int(only(events, "order_end")["cycles"])
        total += cycles
        rows.append({
            "order": order,
            "clocks": clocks,
            "cycles": cycles,
            "stops": {e["clock"]: e for e in stops},
            "restarts": {e["clock"]: e for e in restarts},
            "reset_cycle": reset_cycle,
            "together": together,
            "lengths": lengths,
            "erased": [e for e in events if e["event"] == "erased"],
            "lost": [e for e in events if e["event"] == "lost"],
            "cut": [e for e in events if e["event"] == "cut"],
            "compare": compare,
        })
        print(f"stop-restart table: order {order} ({', '.join(clocks)}): {cycles} cycles, "
              f"{len(rows[-1]['cut'])} cut, {len(rows[-1]['erased'])} erased, first frame {compare['result']}")
        if rows[-1]["cut"]:
            raise LogError(f"order {order}: rst_fec_n cut frame {rows[-1]['cut'][0]['frame']} on the stream "
                           f"after {rows[-1]['cut'][0]['words']} words")
        if compare["result"] != "equal":
            raise LogError(f"order {order}: frame {compare['frame']} after the restart differs from the model")

    # Orders must cover every permutation and add up to the figure
    if sorted(tuple(r["clocks"]) for r in rows) != sorted(itertools.permutations(CLOCKS)):
        raise LogError("the six orders do not cover every order of the three clocks")
    done = only(by_order[ORDERS], "done")
    if int(done["cycles"]) != figure or total != figure:
        raise LogError(f"cycles: {total} from the events, {done['cycles']} at the end, FIGURE {figure}")
    return rows


def clock_cell(row, clock):
    stop = row["stops"][clock]
    restart = row["restarts"][clock]
    text = f"Stopped at {stop['cycle']:,}, input at frame {stop['input_frame']} symbol {stop['input_symbol']}, "
    if stop["output_frame"] == "none":
        text += "no frame on the stream"
    else:
        text += f"output at frame {stop['output_frame']} word {stop['output_words']}"
    if clock == "clk_adc" and stop.get("last_in_valid") == "1":
        text += ", a symbol in transit"
    text += f". Restarted at {restart['cycle']:,}"
    if clock == "clk_core":
        return text + f" on a {restart['cfg_edge']} ``clk_cfg`` edge."
    return text + f", phase moved {float(restart['phase_shift_ns']):.2f} ns."


def reset_cell(row):
    lengths = ", ".join(f"``{r}`` {row['lengths'][r]:.1f} ns" for r in RESETS)
    when = "together" if row["together"] else "one at a time"
    return f"All four {when} from {row['reset_cycle']:,}: {lengths}."


def erased_cell(row):
    parts = [f"frame {e['frame']}, completed with erasures from word {e['erased_from']} to its last"
             for e in row["erased"]]
    parts += [f"frame {e['frame']} left nothing" for e in row["lost"]]
    return ", ".join(parts) if parts else "none"


def cut_cell(row):
    parts = []
    for event in row["cut"]:
        text = f"frame {event['frame']} at {event['cycle']:,}, after {event['words']} words"
        if event["erased_from"] != "none":
            text += f", erased from word {event['erased_from']}"
        parts.append(text)
    return ", ".join(parts) if parts else "none"


def compare_cell(row):
    compare = row["compare"]
    verdict = "equal to" if compare["result"] == "equal" else "different from"
    return f"frame {compare['frame']}, {verdict} ``{compare['reference']}``"


def write_table(rows, header, figure, source, out):
    seed, period = header.group(1), header.group(2)
    columns = ["Order", "Clocks in turn", "``clk_core`` cycles", "``clk_adc``", "``clk_fec``",
               "``clk_core``", "Resets", "Frame at the stop", "Frames cut by ``rst_fec_n``",
               "First whole frame after the restart"]
    lines = [
        ".. Generated by scripts/stop_restart_table.py from the log of bench run test=stop_restart",
        f".. ({source}). Do not edit by hand.",
        "",
        f".. list-table:: Run ``test=stop_restart``, seed {seed}, ``clk_core`` at {period} ns, "
        f"{figure:,} ``clk_core`` cycles",
        "   :header-rows: 1",
        "   :widths: 5 10 7 14 14 14 14 7 9 6",
        "",
    ]
    table = [columns]
    for row in rows:
        table.append([str(row["order"]), ", ".join(f"``{c}``" for c in row["clocks"]), f"{row['cycles']:,}",
                      clock_cell(row, "clk_adc"), clock_cell(row, "clk_fec"), clock_cell(row, "clk_core"),
                      reset_cell(row), erased_cell(row), cut_cell(row), compare_cell(row)])
    for cells in table:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of bench run test=stop_restart")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--source", help="where the log came from, for the heading comment (default: its path)")
    args = parser.parse_args()

    print(f"stop-restart table: reading {args.log}")
    try:
        events, header, figure = parse_log(args.log)
        print(f"stop-restart table: {len(events)} event lines, FIGURE stop_restart_cycles {figure}")
        rows = read_orders(events, figure)
    except (LogError, KeyError, ValueError, OSError) as error:
        print(f"stop-restart table: FAIL: {error}", file=sys.stderr)
        return 1
    write_table(rows, header, figure, args.source or args.log, args.out)
    print(f"stop-restart table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
