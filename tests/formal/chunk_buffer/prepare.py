#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py  Mutated chunk buffers and SRAM model for the miter
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent.parent

RTL   = ROOT / "rtl/csirx_chunk_buffer.sv"
MODEL = ROOT / "sim/fakeregfile_64x64.sv"

# ============================================================================
# Mutants
# ============================================================================
# Each mutant is a list of (original, replacement) pairs, and every original
# must occur exactly once in the RTL.

MODULE = ("module csirx_chunk_buffer\n", "module csirx_chunk_buffer_mutant\n")

# Write pointers
WRITE_SLOT_AND_WORD = """\
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 3'd0;
      write_word <= 3'd0;
    end else if (cw_mark_valid) begin
      write_word <= 3'd0;
    end else if (cw_valid) begin
      if (cw_last) begin
        write_slot <= write_slot + 3'd1;
        write_word <= 3'd0;
      end else begin
        write_word <= write_word + 3'd1;
      end
    end
  end
"""


# write_word takes a fixed reset condition, and write_slot keeps its own
def split_write_word(reset_term):
    return f"""\
  always_ff @(posedge clk) begin
    if ({reset_term}) begin
      write_word <= 3'd0;
    end else if (cw_mark_valid) begin
      write_word <= 3'd0;
    end else if (cw_valid) begin
      if (cw_last) begin
        write_word <= 3'd0;
      end else begin
        write_word <= write_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 3'd0;
    end else if (!cw_mark_valid && cw_valid && cw_last) begin
      write_slot <= write_slot + 3'd1;
    end
  end
"""


# Plain LE and LE with LS keep fetch_in_line as it was
LE_BRANCH = """\
                if (queue_count >= 5'd2 && entry1_start && parity_match && start1_ready) begin
                  queue_pops         = 2'd2;
                  issue_kind         = entry1_raw ? ITEM_LE_LS_RAW : ITEM_LE_LS;
                  fetch_in_line_next = 1'b1;
                  fetch_parity_next  = ~fetch_parity;
                end else begin
                  queue_pops         = 2'd1;
                  issue_kind         = ITEM_LE;
                  fetch_in_line_next = 1'b0;
                end
"""

LE_BRANCH_HELD = LE_BRANCH.replace("fetch_in_line_next = 1'b1;", "fetch_in_line_next = fetch_in_line;") \
                          .replace("fetch_in_line_next = 1'b0;", "fetch_in_line_next = fetch_in_line;")

# The LS branch clears skipping only when the LS is not taken
LS_BRANCH = """\
              if (have_credit && parity_match && start0_ready) begin
                queue_pops         = 2'd1;
                issue              = 1'b1;
                issue_kind         = entry0_raw ? ITEM_LS_RAW : ITEM_LS;
                fetch_in_line_next = 1'b1;
                fetch_parity_next  = ~fetch_parity;
                skipping_next      = 1'b0;
              end
"""

LS_BRANCH_INVERTED = LS_BRANCH.replace("                skipping_next      = 1'b0;\n", "") + """\
              if (!(have_credit && parity_match && start0_ready)) begin
                skipping_next = 1'b0;
              end
"""

# write_word_cleared is held in reset, which the bench catches, and serves
# the fault task of write_word_reset.
MUTANTS = {
    "write_word_reset":   [MODULE, (WRITE_SLOT_AND_WORD, split_write_word("1'b0"))],
    "le_fetch_in_line":   [MODULE, (LE_BRANCH, LE_BRANCH_HELD)],
    "ls_skipping":        [MODULE, (LS_BRANCH, LS_BRANCH_INVERTED)],
    "write_word_cleared": [MODULE, (WRITE_SLOT_AND_WORD, split_write_word("1'b1"))],
}


def mutate(text, changes, name):
    for original, replacement in changes:
        count = text.count(original)
        if count != 1:
            sys.exit(f"prepare.py: mutant {name}: text to change found {count} times in {RTL.name}")
        text = text.replace(original, replacement)
    return text


# ============================================================================
# SRAM model
# ============================================================================
# The model's clock check keeps edge times in realtime variables, which
# Yosys cannot read. It is cut off here, since both ports run on one clock
# in the miter.
def formal_model(text):
    start = text.find("  // Clock check\n")
    end = text.find("endmodule")
    if start < 0 or end < start:
        sys.exit(f"prepare.py: clock check not found in {MODEL.name}")
    return text[:start].rstrip() + "\n\n" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    rtl = RTL.read_text()
    for name, changes in MUTANTS.items():
        (arguments.out / f"{name}.sv").write_text(mutate(rtl, changes, name))
    (arguments.out / MODEL.name).write_text(formal_model(MODEL.read_text()))


if __name__ == "__main__":
    main()
