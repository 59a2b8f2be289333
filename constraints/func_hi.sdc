set sdc_mode func_hi
source constraints/munia_pfe.sdc
