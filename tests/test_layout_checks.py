import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "layout"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def test_tile_edges_pass_when_every_pair_matches():
    result = run("check_tile_edges.py", CASES / "tile_edges_matched.def")
    assert result.returncode == 0, result.stdout
    assert "6 edge pairs checked, 0 problems" in result.stdout


def test_tile_edges_fail_on_offset_layer_and_missing_partner():
    result = run("check_tile_edges.py", CASES / "tile_edges_mismatched.def")
    assert result.returncode == 1
    assert "feed_in_data[0]/feed_out_data[0]: heights 5.964 and 6.012 um" in result.stdout
    assert "merge_out_data[0]/merge_in_data[0]: layers M6 and M4" in result.stdout
    assert "scan_back_out[0]: no partner scan_back_in[0]" in result.stdout


def test_tile_floorplan_passes():
    result = run("check_floorplan.py", "wge_tile", CASES / "tile_floorplan_good.def")
    assert result.returncode == 0, result.stdout
    assert "wge_tile: 0 problems" in result.stdout


def test_tile_floorplan_fails_on_pins_and_plain_flop():
    result = run("check_floorplan.py", "wge_tile", CASES / "tile_floorplan_bad.def")
    assert result.returncode == 1
    assert "feed_out_data[0]: on M6, not M4" in result.stdout
    assert "merge_out_data[0]: at the height of an M6 supply strap" in result.stdout
    assert "scan_out[0]: on the north side" in result.stdout
    assert "1 flops are not scan flops" in result.stdout


def test_tile_floorplan_fails_on_routing_layer():
    result = run("check_floorplan.py", "wge_tile", CASES / "tile_floorplan_good.def", "--config", CASES / "tile_config_m7.mk")
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER is M7" in result.stdout


def test_top_floorplan_passes():
    result = run("check_floorplan.py", "wge", CASES / "top_floorplan_good.def", "--lef", CASES / "top_macros.lef")
    assert result.returncode == 0, result.stdout
    assert "wge: 0 problems" in result.stdout


def test_top_floorplan_fails_on_macros_channels_and_region():
    result = run("check_floorplan.py", "wge", CASES / "top_floorplan_bad.def", "--lef", CASES / "top_macros.lef")
    assert result.returncode == 1
    assert "region utilization 64.8% outside 48.0% to 56.0%" in result.stdout
    assert "u_tile3: orientation FN, not R0" in result.stdout
    assert "u_tile5/u_tile6: channel of 12.000 um" in result.stdout
    assert "u_sram2/u_ram/u_sram3/u_ram: orientations N and N, not MY and R0" in result.stdout
    assert "u_passacc/add_1: in the channel at 55.000 um" in result.stdout
    assert "rst_n: on M5, not M4 or M6" in result.stdout


def test_scan_chains_pass_when_every_flop_is_on_one_chain():
    result = run("check_scan_chains.py", "wge_tile", CASES / "scan_chains_good.def")
    assert result.returncode == 0, result.stdout
    assert "16 of 16 scan flops on 8 chains" in result.stdout


def test_scan_chains_fail_on_a_broken_link():
    result = run("check_scan_chains.py", "wge_tile", CASES / "scan_chains_broken.def")
    assert result.returncode == 1
    assert "scan_back_in[1]: net chain5_link after 1 flops feeds nothing" in result.stdout
    assert "1 scan flops on no chain (chain5_second)" in result.stdout


def test_scan_chains_fail_on_mixed_clocks():
    result = run("check_scan_chains.py", "wge_tile", CASES / "scan_chains_mixed.def")
    assert result.returncode == 1
    assert "scan_in[2]: flops on clocks ['clk', 'ctrl_clk']" in result.stdout


def test_pin_table_groups_pins_by_interface_and_edge():
    result = run("pin_table.py", CASES / "top_pins_good.lef")
    assert result.returncode == 0, result.stdout
    assert "Signal pins of ``wge``, 17 in all, on a die of 100.000 x 20.000 um" in result.stdout
    assert "   * - operand return\n     - ``opret_*``\n     - 2\n     - north\n     - M5\n     - 12.000\n     - 13.500" in result.stdout
    assert "   * - scan and test\n" in result.stdout
    assert "\n     - 4\n     - west\n     - M4, M6\n     - 0.500\n     - 0.700" in result.stdout
    assert "   * - VDD\n     - M9\n     - 2\n     - north to south\n     - 1.600\n     - 10.880" in result.stdout


def test_pin_table_fails_on_unknown_inner_corner_and_missing_pins():
    result = run("pin_table.py", CASES / "top_pins_bad.lef")
    assert result.returncode == 1
    assert "debug_out: belongs to no interface of the table" in result.stdout
    assert "res_last: shape on M5 at (30.000, 5.000) touches no edge" in result.stdout
    assert "scan_out[1]: shape on M4 at (0.000, 0.000) touches south and west edge" in result.stdout
    assert "interrupt: no pin found" in result.stdout
    assert "no table written" in result.stdout


def test_pin_table_fails_without_its_source():
    result = run("pin_table.py", CASES / "missing.odb")
    assert result.returncode == 1
    assert "does not exist" in result.stdout


def test_port_buffers_pass_when_every_port_net_is_a_stub():
    result = run("check_port_buffers.py", CASES / "port_buffers_good.def", "--skip", "clk")
    assert result.returncode == 0, result.stdout
    assert "PORT BUFFERS PASS" in result.stdout
    assert "2 signal ports, 0 problems" in result.stdout


def test_port_buffers_fail_on_a_far_buffer_and_an_unbuffered_input():
    result = run("check_port_buffers.py", CASES / "port_buffers_bad.def", "--skip", "clk")
    assert result.returncode == 1
    assert "a_in: flop/D (DFFHQNx1_ASAP7_75t_L) 50.0 um from the pin" in result.stdout
    assert "b_out: outbuf/Y (BUFx4f_ASAP7_75t_L) 40.0 um from the pin" in result.stdout


def test_port_buffers_count_the_clock_unless_skipped():
    result = run("check_port_buffers.py", CASES / "port_buffers_good.def")
    assert result.returncode == 1
    assert "clk: flop/CLK" in result.stdout


def test_port_buffers_fail_on_an_unreadable_layout(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("VERSION 5.8 ;\nDESIGN block ;\n")
    result = run("check_port_buffers.py", broken)
    assert result.returncode == 2
    assert "PORT BUFFERS ERROR" in result.stdout


def test_clock_rules_pass_when_every_rule_is_kept():
    result = run("check_clock_rules.py", CASES / "grt_kept.log")
    assert result.returncode == 0, result.stdout
    assert "CLOCK RULES PASS: 1 global-route logs, 0 problems" in result.stdout


def test_clock_rules_fail_on_a_dropped_rule():
    result = run("check_clock_rules.py", CASES / "grt_dropped.log")
    assert result.returncode == 1
    assert "the rule of clk_root4304 was dropped to clear overflow (GRT-0273)" in result.stdout
    assert "the rule of ctrl_clk was dropped to clear overflow (GRT-0273)" in result.stdout


def test_clock_rules_fail_on_a_stopped_or_missing_log():
    result = run("check_clock_rules.py", CASES / "grt_stopped.log", CASES / "grt_absent.log")
    assert result.returncode == 1
    assert "did not reach its final congestion report" in result.stdout
    assert "grt_absent.log: no such log" in result.stdout
