read_db $::env(BUILD)/place/3_3_detail_place.odb
write_verilog $::env(BUILD)/scan/placed.v
