rtl/rte_pkg.sv
tests/unit/engine/ICGx1_ASAP7_75t_R.sv
rtl/macro/fakeregfile_128x64.sv
rtl/macro/fakeregfile_64x64.sv
rtl/rte_clock_gate.sv
rtl/rte_sram_128x64.sv
rtl/rte_sram_64x64.sv
rtl/rte_bist_collar.sv
rtl/rte_flit_buffer.sv
rtl/rte_ack_queue.sv
rtl/rte_context_table.sv
rtl/rte_extent_pool.sv
rtl/rte_extent_queue.sv
rtl/rte_decode.sv
rtl/rte_table_writer.sv
rtl/rte_walker.sv
rtl/rte_ack_merge.sv
rtl/rte_engine.sv
tests/unit/engine/engine_tb.sv
