set sdc_mode scan_shift
source constraints/munia_pfe.sdc
