# Committed bench vectors against the generator

from pathlib import Path

from model import gen_cases

CASE_DIR = Path(__file__).resolve().parents[1] / "cases"
SUFFIXES = ("beats", "dec", "manifest")


def test_committed_vectors_are_current(tmp_path):
    failures = gen_cases.generate(tmp_path, log=lambda line: print(line, flush=True))
    assert not failures, "\n".join(failures)

    stale = []
    for name in gen_cases.CASES:
        for suffix in SUFFIXES:
            committed = CASE_DIR / f"{name}.{suffix}"
            fresh = tmp_path / f"{name}.{suffix}"
            if not committed.exists() or committed.read_bytes() != fresh.read_bytes():
                stale.append(committed.name)
    assert not stale, f"rerun python3 -m model.gen_cases, stale files: {stale}"


def test_vector_files_are_small():
    total = sum(path.stat().st_size for path in CASE_DIR.iterdir())
    assert total < 3 * 1024 * 1024
