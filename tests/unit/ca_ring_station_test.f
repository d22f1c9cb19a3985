rtl/ca_ring_station.sv
tests/unit/ca_ring_station_test.sv
