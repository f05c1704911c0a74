#!/usr/bin/env python3
# ============================================================================
# area_table.py
# Area budget of release 1.5 or 1.6 by kind, unit and zone
# ============================================================================
# The compact base's table, with the wrapper prefixes of both releases
# tried before the ring control's.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "compact"))
import area_table  # noqa: E402

area_table.UNITS = ["u_estimator", "u_resampler", "u_crs_gen", "u_regs", "u_sequencer", "u_stream_in",
                    "u_ring_bank", "u_tone_ant", "u_tone.", "u_delay_profile", "u_ring.", "u_canceller",
                    "u_stream_out"]

if __name__ == "__main__":
    area_table.main()
