set sdc_mode scan_enable
source constraints/munia_pfe.sdc
