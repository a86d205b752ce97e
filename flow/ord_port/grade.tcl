# Partition settings of the 1.05 GHz grade

set sdc_file $root/constraints/ord_port_grade_func.sdc

# keep the outline of release 1.2
set kept_outline {71.982 105.300}
