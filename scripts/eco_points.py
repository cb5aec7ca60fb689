"""Points of the fill-order change in release 1.1's routed netlist, found by the registers and
ports that the change reads and the functions of the nets that they drive.

The change (eco/fill_order): in a cycle in which the demand FIFO is empty and a demand command is
pushed, the DRAM-cache channel takes no fill and no drain read, and its command register loads no
valid command. The data that it loads is the same as before, with its valid bit low. In the
netlist:
  empty    fifo_count == 0
  push     either bank's demand_valid (stage5_valid and the result's demand bit)
  load     the command register is free (~dc_cmd_valid | dc_cmd_ready)
  request  a fill or a drain read is waiting (drain_valid, either bank's fill_valid)
  taken    fill_taken[0], fill_taken[1] and drain_taken, as the channel's order gives them
  hold = empty & push
  load & ~hold       takes the place of load where load makes a taken signal
  request & ~push    takes the place of request where request sets the command's valid bit
A taken signal must come from one gate, the root, which the other nets of its value only copy.
Writes a Tcl file of the gates for the ECO stage, and prints what it found. With --reference,
applies the gates to the netlist in memory and compares it with the patched RTL synthesized."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist  # noqa: E402

VALID_REGISTER = "u_cmd.dc_cmd_valid"


def family(netlist, sig, target, mask):
    """Nets equal to the target function, and nets equal to its complement."""
    same = sorted(n for n, v in sig.items() if v == target)
    complement = sorted(n for n, v in sig.items() if v == target ^ mask)
    return same, complement


def copies_member(netlist, net, members):
    """Whether the net is driven by a buffer or inverter of another net of the same family."""
    driver = netlist.driver.get(net)
    if driver is None:
        return False
    kind, pins = netlist.cells[driver[0]]
    inputs = [n for p, n in pins.items() if p not in ("Y",)]
    return kind.startswith(("BUF", "INV", "HB")) and len(inputs) == 1 and inputs[0] in members


def outer_loads(netlist, nets):
    """Loads of a family of nets, leaving out the cells that only copy or invert one member."""
    members = set(nets)
    loads = []
    for net in nets:
        for cell, pin in netlist.loads.get(net, []):
            kind, pins = netlist.cells[cell]
            outputs = [n for p, n in pins.items() if p in ("Y", "QN", "Q", "CON", "SN")]
            if outputs and all(o in members for o in outputs):
                continue
            loads.append((cell, pin, net))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="points for the ECO stage")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--reference", help="the patched RTL synthesized, to compare the rewired netlist with")
    parser.add_argument("--write-netlist", help="write the netlist with the gates in it (for a synthesized netlist)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    sig = netlist.simulate(args.width, seed=1)
    mask = (1 << args.width) - 1

    def q(register):
        net, inverted = netlist.register_output(register)
        if net not in sig:
            raise SystemExit(f"register {register}: its output net {net} has no value")
        return sig[net] ^ mask if inverted else sig[net]

    failures = []

    def find(name, target, need_same=True):
        same, complement = family(netlist, sig, target, mask)
        print(f"{name + ':':<14} {' '.join(same) or '-'}   complement: {' '.join(complement) or '-'}")
        if need_same and not same or not same and not complement:
            failures.append(f"no net carries {name}")
        return same, complement

    empty = mask
    for bit in range(4):
        empty &= q(f"u_cmd.fifo_count[{bit}]") ^ mask
    empty_nets, empty_bar_nets = find("empty", empty)

    # push: either bank's demand_valid, with the result bit found by its function
    valid = [q(f"g_bank[{bank}].u_bank.stage5_valid") for bank in (0, 1)]
    push = None
    result_bits = sorted({int(c.split("stage5_result[")[1].split("]")[0]) for c in netlist.cells
                          if c.startswith("g_bank[0].u_bank.stage5_result[")})
    for bit in result_bits:
        try:
            target = (valid[0] & q(f"g_bank[0].u_bank.stage5_result[{bit}]")) | \
                     (valid[1] & q(f"g_bank[1].u_bank.stage5_result[{bit}]"))
        except SystemExit:
            continue
        if family(netlist, sig, target, mask) != ([], []):
            if push is not None:
                failures.append("push: more than one result bit matches")
            push, push_bit = target, bit
    if push is None:
        raise SystemExit("FAIL no net carries push")
    print(f"push is stage5_valid & stage5_result[{push_bit}]")
    push_nets, push_bar_nets = find("push", push, need_same=False)

    ready = netlist.port_value("dc_cmd_ready", sig)
    load = (q("u_cmd.dc_cmd_valid") ^ mask) | ready
    load_nets, load_bar_nets = find("load", load, need_same=False)

    drain = q("u_victim.drain_valid")
    urgent = drain & q("u_victim.drain_urgent")
    fill = [q(f"g_bank[{bank}].u_miss_queue.fill_valid") for bank in (0, 1)]
    turn = q("u_cmd.fill_turn")
    request = drain | fill[0] | fill[1]
    request_nets, _ = find("request", request)

    # The channel's order: demand, an urgent drain read, fills by turns, other drain reads
    pick = [empty & (urgent ^ mask) & fill[0] & ((fill[1] ^ mask) | (turn ^ mask))]
    pick.append(empty & (urgent ^ mask) & fill[1] & (pick[0] ^ mask))
    pick.append(empty & drain & (urgent | ((fill[0] | fill[1]) ^ mask)))
    taken_roots = []
    for name, target in zip(("fill_taken[0]", "fill_taken[1]", "drain_taken"), pick):
        same, complement = find(name, target & load, need_same=False)
        members = set(same) | set(complement)
        roots = [n for n in members if not copies_member(netlist, n, members)]
        if len(roots) != 1:
            failures.append(f"{name}: {len(roots)} roots ({' '.join(roots)}), not one")
            continue
        root = roots[0]
        cell = netlist.driver[root][0]
        pins = [(p, n) for p, n in netlist.cells[cell][1].items() if n in load_nets or n in load_bar_nets]
        if len(pins) != 1:
            failures.append(f"{name}: its root {root} ({cell}) reads load at {len(pins)} pins, not one")
            continue
        pin, net = pins[0]
        taken_roots.append((cell, pin, net, net in load_nets))
        print(f"taken   {name}: root {root}, load at {cell}/{pin} on {net}")

    # The valid bit reads request at one pin; its other reads of empty and load stay
    request_switch = []
    for cell, pin, net in outer_loads(netlist, request_nets):
        names = {r for r, p in netlist.fanout_registers(cell) if p == "D"}
        if names == {VALID_REGISTER}:
            request_switch.append((cell, pin, net))
            print(f"request {cell}/{pin} on {net}")
    if len(request_switch) != 1:
        failures.append(f"the valid bit reads request at {len(request_switch)} pins, not one")
    for name, nets in (("the complement of empty", empty_bar_nets), ("the complement of push", push_bar_nets),
                       ("the complement of load", load_bar_nets)):
        if not nets:
            failures.append(f"no net carries {name}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # The new gates, each made of one free spare: name, spare kind, cell, inputs and the pins that
    # move to its output. Inputs not named stay on the cluster's tie.
    true_loads = [(c, p, n) for c, p, n, true in taken_roots if true]
    bar_loads = [(c, p, n) for c, p, n, true in taken_roots if not true]
    gates = [("eco_fill_order_hold", "nor2", "NOR2x1_ASAP7_75t_L",
              {"A": empty_bar_nets[0], "B": push_bar_nets[0]}, []),
             ("eco_fill_order_load", "nor2", "NOR2x1_ASAP7_75t_L",
              {"A": load_bar_nets[0], "B": "eco_fill_order_hold"}, true_loads)]
    if bar_loads:
        gates.append(("eco_fill_order_load_bar", "inv", "INVx2_ASAP7_75t_L",
                      {"A": "eco_fill_order_load"}, bar_loads))
    gates.append(("eco_fill_order_request", "mux", "AO22x1_ASAP7_75t_L",
                  {"A1": request_nets[0], "A2": push_bar_nets[0]}, request_switch))
    for name, kind, cell, inputs, loads in gates:
        print(f"gate    {name}: {kind} ({cell}) of {' '.join(f'{p}={n}' for p, n in inputs.items())}, "
              f"{len(loads)} loads")

    if args.write_netlist:
        # the written text is read again and compared, not the netlist in memory
        write_netlist(args.netlist, netlist, gates, args.write_netlist)
        if args.reference:
            check_against(Netlist(args.write_netlist, args.liberty), [], args.reference, args.liberty,
                          args.width)
    elif args.reference:
        check_against(netlist, gates, args.reference, args.liberty, args.width)

    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_points.py from the routed netlist: the gates of the fill-order\n")
        out.write("# change, each {net kind cell {pin net ...} {{instance pin} ...}}\n")
        out.write("set eco_gates {\n")
        for name, kind, cell, inputs, loads in gates:
            pins = " ".join(f"{p} {n}" for p, n in inputs.items())
            moved = " ".join("{" + f"{c} {p}" + "}" for c, p, _ in loads)
            out.write(f"    {{{name} {kind} {cell} {{{pins}}} {{{moved}}}}}\n")
        out.write("}\n")
    print(f"points written to {args.tcl}")


def write_netlist(source, netlist, gates, output):
    """The netlist text with each gate as a cell instance on a new net, and its loads moved.
    Inputs that a gate leaves unused go to the netlist's tie cell."""
    import re
    text = Path(source).read_text()
    tie_low = next((net for net, (c, p) in netlist.driver.items() if netlist.cells[c][0].startswith("TIELO")), None)
    cell_re = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
    starts = {}
    for match in cell_re.finditer(text):
        name = match.group(3).strip()
        starts[name[1:] if name.startswith("\\") else name] = match.start()
    edits = []
    for name, kind, cell, inputs, loads in gates:
        for load, pin, old in loads:
            start = starts[load]
            end = text.index(");", start)
            block = text[start:end]
            moved, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)", f".{pin}({name})", block)
            if count != 1:
                raise SystemExit(f"FAIL {load}/{pin} on {old}: found {count} times in the netlist text")
            edits.append((start, end, moved))
    for start, end, moved in sorted(edits, reverse=True):
        text = text[:start] + moved + text[end:]

    def ref(net):
        return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net + " "
    added = []
    for name, kind, cell, inputs, loads in gates:
        added.append(f"  wire {name};\n")
    for name, kind, cell, inputs, loads in gates:
        pins = dict(inputs)
        if kind in ("mux", "aoi22"):
            if tie_low is None:
                raise SystemExit("FAIL the netlist has no TIELO cell for the unused inputs")
            for pin in ("B1", "B2"):
                pins.setdefault(pin, tie_low)
        conns = [f"    .Y({name})"] + [f"    .{p}({ref(n)})" for p, n in pins.items()]
        added.append(f"  {cell} {name}_cell (\n" + ",\n".join(conns) + "\n  );\n")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    Path(output).write_text(text)
    print(f"netlist with {len(gates)} gates written to {output}")


def check_against(netlist, gates, reference, liberty, width):
    """Apply the gates to the netlist in memory and compare the next state of every register, the
    macros' inputs and the outputs with the reference netlist (the patched RTL synthesized), on
    random patterns given to registers, macros and inputs by name."""
    ties = {"low": "TIELO", "high": "TIEHI"}
    tie_net = {}
    for level, prefix in ties.items():
        tie_net[level] = next((net for net, (c, p) in netlist.driver.items()
                               if netlist.cells[c][0].startswith(prefix)), None)
    for name, kind, cell, inputs, loads in gates:
        instance = "eco/" + name
        pins = dict(inputs)
        # the spares' unused inputs stay tied: NOR2 and OAI22 high, the others low
        level = "high" if kind in ("nor2", "oai22") else "low"
        for pin in ("A", "B", "A1", "A2", "B1", "B2"):
            if pin not in pins and (kind == "mux" or kind in ("aoi22", "oai22")) and len(pin) == 2:
                pins[pin] = tie_net[level]
        pins["Y"] = name
        netlist.cells[instance] = (cell, pins)
        netlist.driver[name] = (instance, "Y")
        for pin, net in inputs.items():
            netlist.loads[net].append((instance, pin))
        for load, pin, old in loads:
            netlist.cells[load][1][pin] = name
            netlist.loads[old].remove((load, pin))
            netlist.loads[name].append((load, pin))
    if hasattr(netlist, "_order_cache"):
        del netlist._order_cache
    other = Netlist(reference, liberty)
    mask = (1 << width) - 1
    sig = netlist.simulate(width, seed=7)
    ref = other.simulate(width, seed=7)

    def ends(net_list, values):
        result = {}
        for cell, (kind, pins) in net_list.cells.items():
            if not net_list.is_source(cell):
                continue
            for pin, net in pins.items():
                if pin in ("CLK", "SE", "SI", "QN", "Q") or pin.startswith("rd_out") or net not in values:
                    continue
                result[(cell.split("$")[0], pin)] = values[net]
        for net in net_list.outputs:
            if net in values:
                result[("port", net)] = values[net]
        return result

    mine, theirs = ends(netlist, sig), ends(other, ref)
    common = sorted(set(mine) & set(theirs))
    differ = [k for k in common if mine[k] != theirs[k]]
    print(f"against {reference}: {len(common)} register, macro and output inputs compared, "
          f"{len(differ)} differ")
    for key in differ[:20]:
        print(f"FAIL differs: {key[0]}/{key[1]}")
    if len(common) < 9000 or differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
