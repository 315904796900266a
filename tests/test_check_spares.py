import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts/check_spares.py"

# GOOD CASE
# Two groups cut from the legalized database of the first placement with spares, with the banks, the register
# file cells and the nets that the bad cases need.
GOOD_DEF = r"""
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN burdekin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2710080 1693440 ) ;
COMPONENTS 46 ;
    - gen_bank\[0\].u_history_port.u_sram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 470400 1341900 ) N ;
    - gen_bank\[1\].u_history_port.u_sram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1454880 1341900 ) N ;
    - gen_bank\[2\].u_history_port.u_sram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 470400 551880 ) FS ;
    - gen_bank\[3\].u_history_port.u_sram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1454880 551880 ) FS ;
    - spare_g00_aoi21_0 sg13g2_a21oi_1 + PLACED ( 822720 117180 ) N ;
    - spare_g00_buf_0 sg13g2_buf_2 + PLACED ( 807840 117180 ) N ;
    - spare_g00_diode_0 sg13g2_antennanp + PLACED ( 828480 117180 ) N ;
    - spare_g00_diode_1 sg13g2_antennanp + PLACED ( 825120 117180 ) N ;
    - spare_g00_dly_0 sg13g2_dlygate4sd1_1 + PLACED ( 812640 117180 ) N ;
    - spare_g00_inv_0 sg13g2_inv_1 + PLACED ( 829920 117180 ) N ;
    - spare_g00_inv_1 sg13g2_inv_1 + PLACED ( 830880 113400 ) FS ;
    - spare_g00_mux2_0 sg13g2_mux2_1 + PLACED ( 827040 109620 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_1 + PLACED ( 820800 117180 ) N ;
    - spare_g00_nand2_1 sg13g2_nand2_1 + PLACED ( 816480 117180 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_1 + PLACED ( 825120 113400 ) FS ;
    - spare_g00_nor2_1 sg13g2_nor2_1 + PLACED ( 810240 117180 ) N ;
    - spare_g00_oai21_0 sg13g2_o21ai_1 + PLACED ( 818400 117180 ) N ;
    - spare_g00_sdff_0 sg13g2_sdfrbpq_1 + PLACED ( 808320 109620 ) N ;
    - spare_g00_sdff_1 sg13g2_sdfrbpq_1 + PLACED ( 808320 113400 ) FS ;
    - spare_g00_tiehi sg13g2_tiehi + PLACED ( 825120 109620 ) N ;
    - spare_g00_tielo sg13g2_tielo + PLACED ( 826560 117180 ) N ;
    - spare_g00_xor2_0 sg13g2_xor2_1 + PLACED ( 827040 113400 ) FS ;
    - spare_job_scheduler0_aoi21_0 sg13g2_a21oi_1 + PLACED ( 446400 453600 ) FS ;
    - spare_job_scheduler0_buf_0 sg13g2_buf_2 + PLACED ( 443520 457380 ) N ;
    - spare_job_scheduler0_diode_0 sg13g2_antennanp + PLACED ( 457440 457380 ) N ;
    - spare_job_scheduler0_diode_1 sg13g2_antennanp + PLACED ( 458400 449820 ) N ;
    - spare_job_scheduler0_dly_0 sg13g2_dlygate4sd1_1 + PLACED ( 442560 453600 ) FS ;
    - spare_job_scheduler0_inv_0 sg13g2_inv_1 + PLACED ( 445920 457380 ) N ;
    - spare_job_scheduler0_inv_1 sg13g2_inv_1 + PLACED ( 460800 453600 ) FS ;
    - spare_job_scheduler0_mux2_0 sg13g2_mux2_1 + PLACED ( 458880 446040 ) FS ;
    - spare_job_scheduler0_nand2_0 sg13g2_nand2_1 + PLACED ( 447360 457380 ) N ;
    - spare_job_scheduler0_nand2_1 sg13g2_nand2_1 + PLACED ( 449280 457380 ) N ;
    - spare_job_scheduler0_nor2_0 sg13g2_nor2_1 + PLACED ( 455520 457380 ) N ;
    - spare_job_scheduler0_nor2_1 sg13g2_nor2_1 + PLACED ( 459360 457380 ) N ;
    - spare_job_scheduler0_oai21_0 sg13g2_o21ai_1 + PLACED ( 448800 453600 ) FS ;
    - spare_job_scheduler0_sdff_0 sg13g2_sdfrbpq_1 + PLACED ( 440160 442260 ) N ;
    - spare_job_scheduler0_sdff_1 sg13g2_sdfrbpq_1 + PLACED ( 440160 446040 ) FS ;
    - spare_job_scheduler0_tiehi sg13g2_tiehi + PLACED ( 448800 438480 ) FS ;
    - spare_job_scheduler0_tielo sg13g2_tielo + PLACED ( 456960 446040 ) FS ;
    - spare_job_scheduler0_xor2_0 sg13g2_xor2_1 + PLACED ( 459840 449820 ) N ;
    - u_band_accumulator/u_sum_sram_0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 18240 11340 ) FS ;
    - u_band_accumulator/u_sum_sram_1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1907040 11340 ) FS ;
    - u_job_scheduler/_04974_ sg13g2_inv_1 + PLACED ( 657120 446040 ) FS ;
    - u_job_scheduler/_04977_ sg13g2_inv_1 + PLACED ( 701760 461160 ) FS ;
    - u_register_file/_12427_ sg13g2_inv_1 + PLACED ( 1372320 1099980 ) N ;
    - u_register_file/_12433_ sg13g2_nand2_2 + PLACED ( 1453440 1239840 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -1000 ) ( 150 1000 )
        + FIXED ( 1352160 1000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( spare_g00_sdff_0 CLK ) ( spare_g00_sdff_1 CLK ) ( spare_job_scheduler0_sdff_0 CLK ) ( spare_job_scheduler0_sdff_1 CLK ) + USE SIGNAL ;
    - spare_g00_one ( spare_g00_nand2_1 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_0 A ) ( spare_g00_oai21_0 B1 ) ( spare_g00_aoi21_0 A2 ) ( spare_g00_aoi21_0 A1 )
      ( spare_g00_sdff_1 RESET_B ) ( spare_g00_tiehi L_HI ) ( spare_g00_sdff_0 RESET_B ) + USE SIGNAL ;
    - spare_g00_zero ( spare_g00_diode_1 A ) ( spare_g00_diode_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_inv_0 A ) ( spare_g00_nor2_1 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_0 B )
      ( spare_g00_nor2_0 A ) ( spare_g00_oai21_0 A2 ) ( spare_g00_oai21_0 A1 ) ( spare_g00_aoi21_0 B1 ) ( spare_g00_buf_0 A ) ( spare_g00_dly_0 A ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B )
      ( spare_g00_tielo L_LO ) ( spare_g00_sdff_1 SCE ) ( spare_g00_sdff_1 D ) ( spare_g00_sdff_1 SCD ) ( spare_g00_mux2_0 S ) ( spare_g00_mux2_0 A1 ) ( spare_g00_mux2_0 A0 ) ( spare_g00_sdff_0 SCE )
      ( spare_g00_sdff_0 D ) ( spare_g00_sdff_0 SCD ) + USE SIGNAL ;
    - spare_job_scheduler0_one ( spare_job_scheduler0_nand2_1 B ) ( spare_job_scheduler0_nand2_1 A ) ( spare_job_scheduler0_nand2_0 B ) ( spare_job_scheduler0_nand2_0 A ) ( spare_job_scheduler0_oai21_0 B1 ) ( spare_job_scheduler0_aoi21_0 A2 ) ( spare_job_scheduler0_aoi21_0 A1 )
      ( spare_job_scheduler0_sdff_1 RESET_B ) ( spare_job_scheduler0_tiehi L_HI ) ( spare_job_scheduler0_sdff_0 RESET_B ) + USE SIGNAL ;
    - spare_job_scheduler0_zero ( spare_job_scheduler0_diode_1 A ) ( spare_job_scheduler0_diode_0 A ) ( spare_job_scheduler0_inv_1 A ) ( spare_job_scheduler0_inv_0 A ) ( spare_job_scheduler0_nor2_1 B ) ( spare_job_scheduler0_nor2_1 A ) ( spare_job_scheduler0_nor2_0 B )
      ( spare_job_scheduler0_nor2_0 A ) ( spare_job_scheduler0_oai21_0 A2 ) ( spare_job_scheduler0_oai21_0 A1 ) ( spare_job_scheduler0_aoi21_0 B1 ) ( spare_job_scheduler0_buf_0 A ) ( spare_job_scheduler0_dly_0 A ) ( spare_job_scheduler0_xor2_0 A ) ( spare_job_scheduler0_xor2_0 B )
      ( spare_job_scheduler0_tielo L_LO ) ( spare_job_scheduler0_sdff_1 SCE ) ( spare_job_scheduler0_sdff_1 D ) ( spare_job_scheduler0_sdff_1 SCD ) ( spare_job_scheduler0_mux2_0 S ) ( spare_job_scheduler0_mux2_0 A1 ) ( spare_job_scheduler0_mux2_0 A0 ) ( spare_job_scheduler0_sdff_0 SCE )
      ( spare_job_scheduler0_sdff_0 D ) ( spare_job_scheduler0_sdff_0 SCD ) + USE SIGNAL ;
    - u_job_scheduler/probe ( u_job_scheduler/_04974_ Y ) ( u_job_scheduler/_04977_ A ) + USE SIGNAL ;
END NETS
END DESIGN
""".lstrip("\n")

GOOD_DONT_TOUCH = """\
spare_g00_nor2_0
spare_g00_nor2_1
spare_g00_inv_0
spare_g00_inv_1
spare_g00_diode_0
spare_g00_diode_1
spare_g00_aoi21_0
spare_g00_nand2_0
spare_g00_oai21_0
spare_g00_tielo
spare_g00_xor2_0
spare_g00_dly_0
spare_g00_buf_0
spare_g00_nand2_1
spare_g00_tiehi
spare_g00_mux2_0
spare_job_scheduler0_mux2_0
spare_job_scheduler0_tiehi
spare_job_scheduler0_tielo
spare_job_scheduler0_nand2_1
spare_job_scheduler0_nand2_0
spare_job_scheduler0_xor2_0
spare_job_scheduler0_aoi21_0
spare_job_scheduler0_dly_0
spare_job_scheduler0_buf_0
spare_job_scheduler0_oai21_0
spare_job_scheduler0_nor2_0
spare_job_scheduler0_diode_1
spare_job_scheduler0_inv_0
spare_job_scheduler0_nor2_1
spare_job_scheduler0_diode_0
spare_job_scheduler0_inv_1
"""


def run_check(layout, dont_touch=None, *, listed=True):
    if dont_touch is None and listed:
        dont_touch = layout.parent / "good_dont_touch.txt"
        dont_touch.write_text(GOOD_DONT_TOUCH)
    command = [sys.executable, str(CHECK), "--def", str(layout)]
    if dont_touch is not None:
        command += ["--dont-touch", str(dont_touch)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture
def case(tmp_path):
    (tmp_path / "good.def").write_text(GOOD_DEF)
    (tmp_path / "good_dont_touch.txt").write_text(GOOD_DONT_TOUCH)
    return tmp_path


# EDITS OF THE GOOD CASE
def move_pin(text, inst, pin, net):
    text = re.sub(rf"\( {re.escape(inst)} {pin} \)\s?", "", text)
    return re.sub(rf"(^    - {re.escape(net)} .*?)( \+ USE)", rf"\1 ( {inst} {pin} )\2", text, count=1, flags=re.M | re.S)


def add_net(text, net, *terms):
    line = f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " + USE SIGNAL ;\n"
    return text.replace("END NETS", line + "END NETS")


def place(text, inst, x, y):
    return re.sub(rf"(^    - {re.escape(inst)} \S+ \+ PLACED \( )\d+ \d+", rf"\g<1>{x} {y}", text, flags=re.M)


def remove(text, prefix):
    text = re.sub(rf"^    - {re.escape(prefix)}\S* .*\n", "", text, flags=re.M)
    return re.sub(rf"\( {re.escape(prefix)}\S* \S+ \)\s?", "", text)


BAD = {
    "input off its tie": (lambda t: move_pin(t, "spare_g00_nor2_0", "A", "u_job_scheduler/probe"),
                          "spare_g00_nor2_0/A is on u_job_scheduler/probe, not on a tie net of its group"),
    "output with a load": (lambda t: add_net(t, "eco_net", ("spare_g00_nand2_0", "Y"), ("u_register_file/_12427_", "A")),
                           "spare_g00_nand2_0 drives a load"),
    "flop on a chain": (lambda t: move_pin(t, "spare_job_scheduler0_sdff_1", "SCD", "u_job_scheduler/probe"),
                        "spare flop spare_job_scheduler0_sdff_1 is reached by a scan chain: SCD"),
    "flop output on a chain": (lambda t: add_net(t, "link", ("spare_g00_sdff_0", "Q"), ("u_register_file/_12433_", "B")),
                               "spare flop spare_g00_sdff_0 is reached by a scan chain: Q on link"),
    "flop reset low": (lambda t: move_pin(t, "spare_g00_sdff_0", "RESET_B", "spare_g00_zero"),
                       "spare_g00_sdff_0/RESET_B is tied to zero, not one"),
    "flop off the clock": (lambda t: move_pin(t, "spare_g00_sdff_1", "CLK", "spare_g00_zero"),
                           "spare_g00_sdff_1/CLK is on spare_g00_zero, not on a clock net"),
    "pin channel": (lambda t: place(t, "spare_g00_buf_0", 700000, 350000),
                    "spare_g00_buf_0 at (700.00, 350.00) lies in the u_band_accumulator/u_sum_sram_0/u_macro north pin"),
    "bank channel": (lambda t: place(t, "spare_g00_inv_1", 1350000, 700000),
                     "spare_g00_inv_1 at (1350.00, 700.00) lies in the channel between the lower history banks"),
    "register file": (lambda t: place(t, "spare_job_scheduler0_inv_0", 1400000, 1150000),
                      "spare_job_scheduler0_inv_0 at (1400.00, 1150.00) lies in the register-file region"),
    "missing kind": (lambda t: remove(t, "spare_g00_xor2_0"), "group g00 has no xor2"),
    "no spares": (lambda t: remove(t, "spare_"), "the layout holds no spare cells"),
}


def test_good_case_passes(case):
    result = run_check(case / "good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: 0 failures in 2 spare groups" in result.stdout
    assert re.search(r"^grid\s+1\s+18\s", result.stdout, re.M)
    assert re.search(r"^job_scheduler\s+1\s+18\s", result.stdout, re.M)


def test_flop_on_a_clock_tree_net_passes(case, tmp_path):
    text = add_net(GOOD_DEF, "clknet_leaf_1_clk", ("clkbuf_leaf_1_clk", "X"))
    text = move_pin(text, "spare_g00_sdff_0", "CLK", "clknet_leaf_1_clk").replace(
        "( spare_g00_sdff_0 CLK ) + USE SIGNAL", "( spare_g00_sdff_0 CLK ) + USE CLOCK")
    layout = tmp_path / "cts.def"
    layout.write_text(text)
    result = run_check(layout)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("name", BAD)
def test_bad_case_fails(name, tmp_path):
    edit, message = BAD[name]
    good = GOOD_DEF
    bad = edit(good)
    assert bad != good
    layout = tmp_path / "bad.def"
    layout.write_text(bad)
    result = run_check(layout)
    print(result.stdout)
    assert result.returncode == 1
    assert f"FAIL {message}" in result.stdout


def test_missing_dont_touch_fails(case, tmp_path):
    names = [line for line in GOOD_DONT_TOUCH.splitlines() if line != "spare_g00_mux2_0"]
    dont_touch = tmp_path / "dont_touch.txt"
    dont_touch.write_text("\n".join(names) + "\n")
    result = run_check(case / "good.def", dont_touch)
    assert result.returncode == 1
    assert "FAIL spare_g00_mux2_0 is not dont_touch" in result.stdout


def test_dont_touch_flop_fails(case, tmp_path):
    dont_touch = tmp_path / "dont_touch.txt"
    dont_touch.write_text(GOOD_DONT_TOUCH + "spare_g00_sdff_1\n")
    result = run_check(case / "good.def", dont_touch)
    assert result.returncode == 1
    assert "FAIL spare_g00_sdff_1 is dont_touch" in result.stdout


def test_def_without_dont_touch_fails(case):
    result = run_check(case / "good.def", listed=False)
    assert result.returncode == 1
    assert "FAIL dont_touch is not known" in result.stdout
