import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_cases import spot_cell  # noqa: E402


# SPOTS OF THE RELOAD CASE
def test_still_point_reads_one_cell():
    assert spot_cell((320, 320, 320, 320)) == (9, 9)


def test_tiny_box_inside_a_cell():
    assert spot_cell((330, 330, 332, 331)) == (9, 9)


def test_box_across_cells_is_refused():
    assert spot_cell((100, 100, 200, 150)) is None


def test_point_on_a_cell_centre_is_refused():
    # x = 16 pel falls on the centre of cell 0, so the corners to its right get no weight
    assert spot_cell((16, 320, 16, 320)) is None
