# DECAP
# Every gap in the rows wide enough for a decap cell gets them, largest
# first, so the target asks for more than the rows can hold. The drop on VDD
# only orders the gaps.
analyze_power_grid -net VDD
insert_decap -target_cap 1000.0 -cells {sg13g2_decap_8 0.008 sg13g2_decap_4 0.004}
global_connect
