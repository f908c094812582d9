# Budget of the patch logic inside the core clock's cycle
# Its inputs come from registers and their buffer trees, about 1 ns after the
# clock. Its outputs feed release 1.0 logic that takes up to 2.7 ns to the
# die map registers' D pins, setup and uncertainty included, so the patch is
# mapped for about 4 ns and leaves a nanosecond to the wires.
create_clock -name core_clk -period 8.695
set_input_delay 1.0 -clock core_clk [all_inputs]
set_output_delay 3.7 -clock core_clk [all_outputs]
