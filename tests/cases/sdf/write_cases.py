#!/usr/bin/env python3
"""Small cases for the checks of scripts/sdf_runs.py, written into a build folder.

A netlist with a reset synchronizer and a tie cell, an SDF file without the
last inverter and a simulator summary that misses it too, and two
timing-check reports: one violation on the first stage alone, and one more
on a data flop.
"""

import pathlib
import sys

CASES = {
    "netlist.v": '// Small netlist for the checks of scripts/sdf_runs.py: a reset synchronizer\n// whose first stage reads rst_core_n through a buffer, and a tie cell\nmodule small (clk_core, rst_core_n, d, q);\n input clk_core;\n input rst_core_n;\n input d;\n output q;\n\n wire rst_buffered;\n wire meta_qn;\n wire meta_q;\n wire data_qn;\n wire tie_high;\n\n BUFx2_ASAP7_75t_R input1 (.A(rst_core_n),\n    .Y(rst_buffered));\n DFFHQNx1_ASAP7_75t_L \\u_sync.meta$_DFF_P_  (.CLK(clk_core),\n    .D(rst_buffered),\n    .QN(meta_qn));\n INVx1_ASAP7_75t_R _1_ (.A(meta_qn),\n    .Y(meta_q));\n DFFHQNx1_ASAP7_75t_L \\u_data.q$_DFF_P_  (.CLK(clk_core),\n    .D(meta_q),\n    .QN(data_qn));\n INVx1_ASAP7_75t_R _2_ (.A(data_qn),\n    .Y(q));\n TIEHIx1_ASAP7_75t_R tie (.H(tie_high));\nendmodule\n',
    "missing_cell.sdf": '(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "small")\n (DIVIDER /)\n (TIMESCALE 1ps)\n (CELL\n  (CELLTYPE "BUFx2_ASAP7_75t_R")\n  (INSTANCE input1)\n  (DELAY (ABSOLUTE (IOPATH A Y (12.0::13.0) (11.0::12.0))))\n )\n (CELL\n  (CELLTYPE "DFFHQNx1_ASAP7_75t_L")\n  (INSTANCE u_sync\\.meta\\$_DFF_P_)\n  (DELAY (ABSOLUTE (IOPATH CLK QN (40.0::42.0) (38.0::40.0))))\n )\n (CELL\n  (CELLTYPE "INVx1_ASAP7_75t_R")\n  (INSTANCE _1_)\n  (DELAY (ABSOLUTE (IOPATH A Y (8.0::9.0) (7.0::8.0))))\n )\n (CELL\n  (CELLTYPE "DFFHQNx1_ASAP7_75t_L")\n  (INSTANCE u_data\\.q\\$_DFF_P_)\n  (DELAY (ABSOLUTE (IOPATH CLK QN (40.0::42.0) (38.0::40.0))))\n )\n)\n',
    "missing_cell.log": '[sdf] missing_cell.sdf (Max, scope bench.dut): cells 4/4 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 4 (4 applied); INTERCONNECT/PORT 0 (0 applied, 0 unresolved); TIMINGCHECK 0 (0 applied); empty selected delval components 0; negative delays clamped 0; skipped constructs 0; parse errors 0; NTC (31.9) 0 delayed nets shifted on 0 instances (max 0 ticks), 0 check offsets (0 looser than their own limit from sharing), 0 infeasible; coverage: 4 of 5 annotatable instances fully annotated (0 partial, 1 not, 1 path rows at default)\n',
    "first_stage_only.txt": 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n2005\tbench.dut.u_sync.meta$_DFF_P_\tDFFHQNx1_ASAP7_75t_L\t$hold\t2000\t2005\t11\t6\n',
    "data_flop_setup.txt": 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n2005\tbench.dut.u_sync.meta$_DFF_P_\tDFFHQNx1_ASAP7_75t_L\t$hold\t2000\t2005\t11\t6\n3010\tbench.dut.u_data.q$_DFF_P_\tDFFHQNx1_ASAP7_75t_L\t$setup\t2990\t3000\t24\t14\n',
}


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (folder / name).write_text(text)
    print(f"sdf cases: {len(CASES)} files in {folder}")


if __name__ == "__main__":
    main()
