# Top settings of the 1.05 GHz grade

set sdc_file $root/constraints/sitar_ord_grade_func.sdc

# keep the outline of release 1.3
set kept_outline {332.640 166.320}
