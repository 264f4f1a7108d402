`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*done_bank*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*done_tag*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*_level*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*_more*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*flushing*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_unit.sv" -match "*image_free*"
lint_off -rule SYNCASYNCNET -file "*/rtl/control/control_unit.sv"
lint_off -file "*tb_control.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/control/control_parser.sv" -match "*word_data*"
lint_off -rule INITIALDLY -file "*tb_control.sv"
