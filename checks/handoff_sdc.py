import sys
import tomllib
from pathlib import Path


# A delivered file must equal the files that the configuration lists for its mode, joined in
# order. Paths in the configuration count from the current folder.
def main(argv):
    if len(argv) < 3:
        print("usage: handoff_sdc.py CONFIG.toml MODE=FILE [MODE=FILE ...]")
        return 2
    config_path = Path(argv[1])
    try:
        config = tomllib.loads(config_path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"sdc: cannot read {config_path}: {error}")
        return 1
    modes = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}

    failed = False
    for pair in argv[2:]:
        mode, _, delivered = pair.partition("=")
        if not delivered:
            print(f"sdc: argument {pair} is not MODE=FILE")
            failed = True
            continue
        if mode not in modes or not modes[mode]:
            print(f"sdc {mode}: {config_path} has no constraints for this mode")
            failed = True
            continue
        try:
            expected = b"".join(Path(name).read_bytes() for name in modes[mode])
            actual = Path(delivered).read_bytes()
        except OSError as error:
            print(f"sdc {mode}: {error}")
            failed = True
            continue
        sources = " + ".join(modes[mode])
        if actual == expected:
            print(f"sdc {mode}: {delivered} equals {sources}")
        else:
            print(f"sdc {mode}: {delivered} differs from {sources}, which sign-off reads")
            failed = True

    print("sdc FAIL" if failed else "sdc PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
