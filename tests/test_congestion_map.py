"""The congestion map on small gcell grids, good and broken."""

import importlib.util
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "congestion_map.py"
CASES = ROOT / "tests" / "cases" / "congestion_map"
SCALE = 8

spec = importlib.util.spec_from_file_location("congestion_map", SCRIPT)
congestion_map = importlib.util.module_from_spec(spec)
spec.loader.exec_module(congestion_map)


def run(name, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name), "--out", str(out),
                           "--scale", str(SCALE)], capture_output=True, text=True)


def read_png(path):
    """Width, height and RGB rows of an unfiltered 8-bit RGB PNG."""
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    position = 8
    chunks = {}
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        assert struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0] == zlib.crc32(kind + body)
        chunks[kind] = chunks.get(kind, b"") + body
        position += 12 + length
    width, height, depth, kind = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    assert (depth, kind) == (8, 2)
    raw = zlib.decompress(chunks[b"IDAT"])
    stride = 1 + 3 * width
    assert len(raw) == stride * height
    rows = [raw[row * stride + 1:(row + 1) * stride] for row in range(height)]
    assert all(raw[row * stride] == 0 for row in range(height))
    return width, height, rows


def gcell_colour(rows, panel, x, y, grid_rows=3, grid_columns=4):
    left = congestion_map.MARGIN + panel * (grid_columns * SCALE + congestion_map.GAP)
    top = congestion_map.MARGIN + congestion_map.TITLE
    column = left + x * SCALE + SCALE // 2
    row = top + (grid_rows - 1 - y) * SCALE + SCALE // 2
    return tuple(rows[row][3 * column:3 * column + 3])


def test_overflow_is_counted_and_marked(tmp_path):
    out = tmp_path / "map.png"
    result = run("overflow.txt", out)
    assert result.returncode == 0, result.stderr
    assert "overflowing gcell edges: 1, 1 tracks over (M2 1)" in result.stdout
    assert "horizontal (M2): mean 44.2%, peak 110.0% in the gcell at (1.00, 1.00) um" in result.stdout
    assert "vertical (M3): mean 54.2%, peak 100.0%" in result.stdout
    assert "caption: " in result.stdout
    _, _, rows = read_png(out)
    assert gcell_colour(rows, 0, 2, 0) == congestion_map.colour(0.5)
    assert gcell_colour(rows, 0, 3, 2) == congestion_map.colour(0.0)
    assert gcell_colour(rows, 1, 0, 0) == congestion_map.colour(1.0)
    assert any(bytes(congestion_map.OVERFLOW) in row[:3 * 50] for row in rows)


def test_clean_grid_has_no_marker(tmp_path):
    out = tmp_path / "map.png"
    result = run("clean.txt", out)
    assert result.returncode == 0, result.stderr
    assert "overflowing gcell edges: 0, 0 tracks over (none)" in result.stdout
    width, _, rows = read_png(out)
    marker = bytes(congestion_map.OVERFLOW)
    key = congestion_map.MARGIN + 2 * (4 * SCALE + congestion_map.GAP)
    assert not any(row[3 * column:3 * column + 3] == marker for row in rows for column in range(key))


def test_count_unlike_the_router_fails(tmp_path):
    out = tmp_path / "map.png"
    result = run("miscount.txt", out)
    assert result.returncode == 1
    assert "overflowing gcell edges: 1 in the gcells, 2 in the router's report" in result.stderr
    assert not out.exists()


def test_short_row_fails(tmp_path):
    out = tmp_path / "map.png"
    result = run("short_row.txt", out)
    assert result.returncode == 1
    assert "short_row.txt:8: cannot read" in result.stderr
    assert not out.exists()


def test_missing_row_fails(tmp_path):
    out = tmp_path / "map.png"
    result = run("missing_row.txt", out)
    assert result.returncode == 1
    assert "layer M3 lacks gcell row 2" in result.stderr
    assert not out.exists()


def test_missing_grid_fails(tmp_path):
    out = tmp_path / "map.png"
    result = run("absent.txt", out)
    assert result.returncode == 1
    assert "absent.txt: cannot read" in result.stderr
    assert not out.exists()
