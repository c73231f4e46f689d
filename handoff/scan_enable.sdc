# Hold scan_en at the select pins of the scan flops, not at its port. OpenSTA passes no rising edge
# through an ICG cell whose test enable is held at 1, which would leave every register behind a clock
# gate untimed, so the gates' test enables take scan_en as an input at its port delays instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]
