# Partition abstract from placement

# Write the outline, pins and supply pins for the cluster floorplan
# Every layer that the partition uses is blocked whole, as routing will fill it.
read_db $::env(RESULTS_DIR)/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/spmv_partition.lef
puts "flow: abstract $::env(WORK_HOME)/spmv_partition.lef"
