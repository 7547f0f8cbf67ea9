# Hold repair on the extracted wires of the routed layout (laypnr)

# Only the ends under the margin are mended. Without -hold_missed_only the
# repair also pads ends that meet the margin narrowly, which took 683 buffers
# for 14 failing ends in run 04.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
