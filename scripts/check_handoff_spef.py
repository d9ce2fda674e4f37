import argparse
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    program = ""
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*PROGRAM":
                program = " ".join(fields[1:]).strip('"')
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0, 0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and net is not None:
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistor line: {line.strip()}")
                nets[net][1] += float(fields[3])
                nets[net][2] += 1
    if not nets:
        raise ValueError(f"{path}: no nets")
    return program, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="hand-off SPEF")
    parser.add_argument("--reference", required=True, help="extraction of the hand-off DEF")
    parser.add_argument("--tolerance", type=float, default=1e-4, help="relative difference allowed per net")
    args = parser.parse_args()

    try:
        program, handoff = read_spef(args.spef)
        reference_program, reference = read_spef(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_spef: {error}")
        return 1

    def differs(value, expected):
        return abs(value - expected) > args.tolerance * max(abs(expected), 1e-12)

    missing = sorted(set(reference) - set(handoff))
    extra = sorted(set(handoff) - set(reference))
    common = sorted(set(handoff) & set(reference))
    cap_off = [net for net in common if differs(handoff[net][0], reference[net][0])]
    res_off = [net for net in common if differs(handoff[net][1], reference[net][1])]
    cap_ratio = [handoff[net][0] / reference[net][0] for net in common if reference[net][0] > 0]
    res_ratio = [handoff[net][1] / reference[net][1] for net in common if reference[net][1] > 0]

    print(f"hand-off SPEF {args.spef}: {len(handoff)} nets, written by {program or 'an unnamed program'}")
    print(f"reference {args.reference}: {len(reference)} nets, written by {reference_program or 'an unnamed program'}")
    print(f"nets only in the reference {len(missing)}, only in the hand-off {len(extra)}")
    print(f"nets with another total capacitance {len(cap_off)}, median ratio {statistics.median(cap_ratio):.4f}")
    print(f"nets with another total resistance {len(res_off)}, median ratio {statistics.median(res_ratio):.4f}")
    for net in (res_off + cap_off)[:5]:
        print(f"  {net}: cap {handoff[net][0]:.6g} against {reference[net][0]:.6g} pF, "
              f"res {handoff[net][1]:.6g} against {reference[net][1]:.6g} ohm")

    if missing or extra or cap_off or res_off:
        print("FAIL handoff_spef: the hand-off SPEF is not the sign-off extraction of the hand-off DEF")
        return 1
    print(f"PASS handoff_spef: {len(common)} nets match the sign-off extraction of the hand-off DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
