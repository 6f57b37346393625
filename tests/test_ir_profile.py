"""The IR profile (scripts/ir_profile.py) on a small grid written here: one
M6 pin strap, an M7 strap, an M8 strap and an M9 source strap, with a current
of 1 mA from the supply to the load. It passes when the drops along the path
add up to the load's drop in the voltage file, and fails when they do not, when
a via of the path is missing from the DEF, and on an unparsed line."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "ir_profile.py"

OHMS = ('set ::so::ohms [list "M6" "0.38" "V6" "8.2" "M7" "0.401" "V7" "8.2" '
        '"M8" "0.401" "V8" "6.3" "M9" "0.401"]\n')

DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 3 ;
    - via6_7_t + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ROWCOL 2 2  ;
    - via7_8_t + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ROWCOL 2 2  ;
    - via8_9_t + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ROWCOL 1 1  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 30000 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 )
      NEW M6 0 + SHAPE STRIPE ( 10000 5000 ) via6_7_t
      NEW M7 0 + SHAPE STRIPE ( 10000 20000 ) via7_8_t
      NEW M8 0 + SHAPE STRIPE ( 20000 20000 ) via8_9_t
    ;
END SPECIALNETS
END DESIGN
"""

# Drops at 1 mA: M6 0.38*6/0.288, V6 8.2/4, M7 0.401*15/0.544, V7 8.2/4,
# M8 0.401*10/1.6, V8 6.3/1 (ohms, so mV).
DROP_MV = 0.38 * 6 / 0.288 + 8.2 / 4 + 0.401 * 15 / 0.544 + 8.2 / 4 + 0.401 * 10 / 1.6 + 6.3

CURRENT = """Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
M6,4.0000,5.0000,M6,10.0000,5.0000,1.000e-03
M6,4.0000,5.0000,M6,2.0000,5.0000,1.000e-06
M6,10.0000,5.0000,M7,10.0000,5.0000,1.000e-03
M7,10.0000,5.0000,M7,10.0000,20.0000,1.000e-03
M7,10.0000,20.0000,M8,10.0000,20.0000,1.000e-03
M8,10.0000,20.0000,M8,20.0000,20.0000,1.000e-03
M8,20.0000,20.0000,M9,20.0000,20.0000,1.000e-03
"""


def voltage(drop_mv):
    return ("Instance,Terminal,Layer,X location,Y location,Voltage\n"
            f"u_load,VDD,M1,4.0000,5.0000,{0.7 - drop_mv / 1000:.6f}\n"
            "u_other,VDD,M1,12.0000,5.0000,0.699900\n")


def run(tmp_path, current=CURRENT, def_text=DEF, drop_mv=DROP_MV):
    ir = tmp_path / "ir"
    ir.mkdir(exist_ok=True)
    (ir / "VDD.tcl").write_text(OHMS)
    (ir / "VDD.current.csv").write_text(current)
    (ir / "VDD.voltage.csv").write_text(voltage(drop_mv))
    (tmp_path / "final.def").write_text(def_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--ir-dir", str(ir),
                           "--def", str(tmp_path / "final.def"), "--macro-width", "M6=0.288",
                           "--cut-layer", "M6=V6", "--cut-layer", "M7=V7", "--cut-layer", "M8=V8",
                           "--volts", "0.7"], capture_output=True, text=True)


def test_profile_adds_up(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "share M6 wire" in result.stdout
    assert "share M7-M8 cuts" in result.stdout
    assert f"path total {DROP_MV:.2f} mV" in result.stdout


def test_fails_when_drops_do_not_add_up(tmp_path):
    result = run(tmp_path, drop_mv=2 * DROP_MV)
    assert result.returncode == 1
    assert "do not add up" in result.stdout


def test_fails_on_a_missing_via(tmp_path):
    result = run(tmp_path, def_text=DEF.replace("      NEW M7 0 + SHAPE STRIPE ( 10000 20000 ) via7_8_t\n", ""))
    assert result.returncode != 0
    assert "no via array M7-M8" in result.stdout + result.stderr


def test_fails_on_an_unparsed_line(tmp_path):
    result = run(tmp_path, current=CURRENT + "M8,1.0,2.0\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr
