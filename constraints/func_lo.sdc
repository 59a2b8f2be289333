set sdc_mode func_lo
source constraints/munia_pfe.sdc
