repair_hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
