# Run by openroad from the project root: make flat-placed-netlists

read_db build/flat/$::env(FLAT_LEVEL)_place.odb
write_verilog build/flat/$::env(FLAT_LEVEL)_place.v
