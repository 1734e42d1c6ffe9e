#!/usr/bin/env python3
# ============================================================================
# make_variant.py: altered RTL copies for the table proofs
# ============================================================================

import argparse
import sys

# Each variant replaces exactly one statement of one RTL file
VARIANTS = {
    # The surviving mutant: the value after seq_req_valid <= 0 stuck at 0, so
    # that the request falls after one cycle, taken or not
    "apb_mutant": (
        "kvc_apb.sv",
        "        if (seq_req_ready) begin\n"
        "          seq_req_valid <= 1'b0;\n"
        "        end\n",
        "        if (1'b1) begin\n"
        "          seq_req_valid <= 1'b0;\n"
        "        end\n",
    ),
    # Faulty table: ready also waits for the count-down buffer, so it comes up
    # a cycle after run and drops while that buffer is full
    "seqtab_bad": (
        "kvc_seqtab.sv",
        "      tbl_req_ready <= run && !tbl_held_next;\n",
        "      tbl_req_ready <= run && !tbl_held_next && cd_ready;\n",
    ),
    # Faulty count-down buffer: ready looks at the last slot as it is and not
    # as it will be, so a count-down can arrive while that slot is taken
    "seqtab_ready_late": (
        "kvc_seqtab.sv",
        "      cd_ready      <= run && !cd_slot_valid_next[CD_SLOTS-1];\n",
        "      cd_ready      <= run && !cd_slot_valid[CD_SLOTS-1];\n",
    ),
    # The head slot's compare of release 2.2, without the slot's valid bit,
    # so that an empty head slot still takes a line out of the victim choice
    "seqtab_2_2": (
        "kvc_seqtab.sv",
        "      hit_c[i] = c_valid && line_valid[i] && line_tag[i] == c_seq;\n",
        "      hit_c[i] = line_valid[i] && line_tag[i] == c_seq;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    expected_name, old, new = VARIANTS[args.variant]
    if not args.source.endswith(expected_name):
        sys.exit(f"make_variant.py: {args.variant} applies to {expected_name}, not {args.source}")

    with open(args.source) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_variant.py: {args.variant}: statement found {count} times in {args.source}, expected once")

    with open(args.output, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"make_variant.py: wrote {args.output} ({args.variant})")


if __name__ == "__main__":
    main()
