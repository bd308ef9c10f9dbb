#!/usr/bin/env python3
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
OUT = ROOT / "build" / "mutant_proofs"


def without_checks(path):
    # the units' own SVA checks are left out, as the mutant draw leaves them out
    text = (RTL / path).read_text()
    return text[:text.index("  // CHECKS")]


def run(command, directory, log):
    with open(directory / log, "w") as handle:
        return subprocess.run(command, cwd=directory, stdout=handle, stderr=subprocess.STDOUT).returncode


# MUTANT 98: THE WHOLE RESAMPLER EQUIVALENT
def prove_98(directory):
    original = (RTL / "sdt_resampler.sv").read_text()
    condition = "if (state == IDLE || release_room <= 16'sd0"
    assert original.count(condition) == 1
    mutant = original.replace(condition, "if (1'b0 || release_room <= 16'sd0")
    mutant = mutant.replace("module sdt_resampler (", "module sdt_resampler_mutant (")
    (directory / "resampler_mutant.sv").write_text(mutant)
    (directory / "prove.ys").write_text(
        f"read_slang --single-unit --ignore-assertions {RTL}/sdt_pkg.sv {RTL}/sdt_coef_pkg.sv "
        f"{RTL}/sdt_resampler.sv resampler_mutant.sv --top sdt_resampler --top sdt_resampler_mutant\n"
        "proc\nmemory\nopt_clean\nasync2sync\ndffunmap\n"
        "rename sdt_resampler gold\nrename sdt_resampler_mutant gate\n"
        "equiv_make gold gate equiv\nhierarchy -top equiv\n"
        "equiv_simple -seq 4\nequiv_induct -seq 4\nequiv_status -assert\n")
    return run(["yosys", "-q", "prove.ys"], directory, "prove.log") == 0


# MUTANT 29: EVERY ISSUED PAIR'S ODD VALUE EQUAL
SHADOW_29 = """  // MUTANT 29 SHADOW
  logic formal_started = 1'b0;
  logic [4:0] phase1_stage1_mutant;
  logic [4:0] phase1_mutant;
  logic signed [8:0] weight1_mutant [TAPS];
  logic signed [8:0] weight1_q_mutant [TAPS];
  logic signed [PRODUCT_BITS-1:0] product1_mutant [TAPS];
  logic signed [SUM_BITS-1:0] total1_mutant;
  logic signed [SUM_BITS-1:0] sum1_mutant;
  logic [8:0] value1_mutant;

  always_ff @(posedge clk) formal_started <= 1'b1;

  always_ff @(posedge clk) begin
    if (issue) begin
      phase1_stage1_mutant <= position1[15:11];
    end else begin
      phase1_stage1_mutant[2] <= 1'b0;
    end
    phase1_mutant <= phase1_stage1_mutant;
  end

  always_comb begin
    total1_mutant = '0;
    for (int k = 0; k < TAPS; k++) begin
      weight1_mutant[k] = sdt_coef_pkg::coef(TAPS, 32'(phase1_mutant), k);
      total1_mutant = total1_mutant + SUM_BITS'(product1_mutant[k]);
    end
  end

  always_ff @(posedge clk) begin
    weight1_q_mutant <= weight1_mutant;
    for (int k = 0; k < TAPS; k++) begin
      product1_mutant[k] <= sample1_q[k] * weight1_q_mutant[k];
    end
    sum1_mutant <= total1_mutant;
    value1_mutant <= round_clamp(sum1_mutant);
  end

  always_comb begin
    if (!formal_started) assume (!rst_n);
    if (rst_n && rs_valid) assert (value1_mutant == rs_value[17:9]);
  end

endmodule
"""


def prove_29(directory):
    (directory / "resampler_shadow.sv").write_text(without_checks("sdt_resampler.sv") + SHADOW_29)
    (directory / "prove.sby").write_text(
        "[options]\nmode prove\ndepth 10\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_slang --single-unit {RTL}/sdt_pkg.sv {RTL}/sdt_coef_pkg.sv resampler_shadow.sv --top sdt_resampler\n"
        "prep -top sdt_resampler\n\n[files]\nresampler_shadow.sv\n")
    return run(["sby", "-f", "prove.sby"], directory, "prove.log") == 0


# MUTANT 110: THE READ HALF EQUAL WHEN TAKEN
SHADOW_110 = """  // MUTANT 110 SHADOW AND HOST RULE
  // The regions ahead of the tracker pass one host access at a time, so a
  // request comes only once the last one has been answered.
  logic formal_started = 1'b0;
  logic host_read_half_mutant;

  always_ff @(posedge clk) formal_started <= 1'b1;

  always_ff @(posedge clk) begin
    if (!host_issue) begin
      host_read_half_mutant <= host_addr[0];
    end
  end

  always_comb begin
    if (!formal_started) assume (!rst_n);
    if (mem_req) assume (!host_pending && host_read_stage == 2'b00 && !write_ack && !mem_ack);
    if (rst_n && host_read_stage[1]) assert (host_read_half_mutant == host_read_half);
  end

endmodule
"""

# the zone memory's read data is left free
MACRO_STUB = """module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
"""


def prove_110(directory):
    (directory / "tracker_shadow.sv").write_text(without_checks("sdt_zone_tracker.sv") + SHADOW_110)
    (directory / "macro_stub.sv").write_text(MACRO_STUB)
    (directory / "prove.sby").write_text(
        "[options]\nmode prove\ndepth 8\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_slang --single-unit {RTL}/sdt_pkg.sv macro_stub.sv {RTL}/sdt_sram_1p.sv tracker_shadow.sv "
        "--top sdt_zone_tracker\n"
        "hierarchy -top sdt_zone_tracker\nsetundef -undriven -anyseq\nprep -top sdt_zone_tracker\n\n"
        "[files]\ntracker_shadow.sv\nmacro_stub.sv\n")
    return run(["sby", "-f", "prove.sby"], directory, "prove.log") == 0


def main():
    failed = 0
    for number, prove in ((98, prove_98), (29, prove_29), (110, prove_110)):
        directory = OUT / f"mutant_{number}"
        directory.mkdir(parents=True, exist_ok=True)
        proved = prove(directory)
        print(f"mutant {number}: {'proved' if proved else 'NOT PROVED'} ({directory.relative_to(ROOT)}/prove.log)")
        failed += not proved
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
