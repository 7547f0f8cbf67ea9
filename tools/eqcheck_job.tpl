input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBERTY@]
mode: replace
golden_x: free
coarse_cells: true
clock: [@CLOCKS@]
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
threads: @THREADS@
budget_wall_s: @WALL@
report_json: report.json
log_file: eqcheck.log
