#!/usr/bin/env python3
import sys

SET_FIRST = """    end else if (sweep_end) begin
      sweep_done <= 1'b1;
    end else if (status_write && capture_wdata[5]) begin
      sweep_done <= 1'b0;
    end
"""
CLEAR_FIRST = """    end else if (status_write && capture_wdata[5]) begin
      sweep_done <= 1'b0;
    end else if (sweep_end) begin
      sweep_done <= 1'b1;
    end
"""

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
if text.count(SET_FIRST) != 1:
    sys.exit('clear_wins: the SWEEP_DONE set and clear of %s were not found once' % source)
with open(target, 'w') as handle:
    handle.write(text.replace(SET_FIRST, CLEAR_FIRST))
print('clear_wins: %s written with the clear ahead of the set' % target)
