read_db $::env(RESULTS_DIR)/3_place.odb
set clean [check_routability -report_file $::env(CONGESTION_REPORT)]
puts "routable: $clean"
