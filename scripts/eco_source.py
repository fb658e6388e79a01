import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# the design file's entries that name files or folders of the sources
PATH_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]
PATH_VALUES = [("model",)]
CASES_PLUSARG = "+cases="


def entry(design, keys):
    for key in keys[:-1]:
        design = design.get(key, {})
    return design, keys[-1]


def moved_design(text, prefix, copied):
    design = json.loads(text)

    def moved(path):
        top = path.split("/")[0]
        if not any(path == item or path.startswith(item + "/") or top == item for item in copied):
            raise ValueError(f"{path} is not among the copied sources")
        return f"{prefix}/{path}"

    for keys in PATH_LISTS:
        parent, key = entry(design, keys)
        if key in parent:
            parent[key] = [moved(path) for path in parent[key]]
    for keys in PATH_VALUES:
        parent, key = entry(design, keys)
        if key in parent:
            parent[key] = moved(parent[key])

    # the vector run names its folder, which moves with the copy
    plusargs = design.get("bench", {}).get("plusargs", [])
    for index, words in enumerate(plusargs):
        plusargs[index] = " ".join(CASES_PLUSARG + moved(word[len(CASES_PLUSARG):]) if word.startswith(CASES_PLUSARG)
                                   else word for word in words.split())
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="a patched copy of the sources for an ECO")
    parser.add_argument("destination", type=Path, help="folder of the copy, relative to the project's root")
    parser.add_argument("--copy", nargs="+", required=True, help="files and folders copied from the project's root")
    parser.add_argument("--patches", nargs="+", required=True, help="patches for patch -p1, applied in this order")
    parser.add_argument("--design", nargs="+", required=True, help="design files whose paths are moved into the copy")
    options = parser.parse_args()

    options.destination.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=options.destination.parent) as work:
        staged = Path(work) / "src"
        staged.mkdir()
        for item in options.copy:
            source = Path(item)
            if source.is_dir():
                shutil.copytree(source, staged / item)
            elif source.is_file():
                (staged / item).parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(source, staged / item)
            else:
                sys.exit(f"eco_source: {item} is missing")

        # a patch that does not apply exactly stops the copy
        for patch in options.patches:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d", str(staged),
                                     "-i", str(Path(patch).resolve())], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
            print(f"eco_source: applied {patch}")

        for name in options.design:
            design = staged / name
            try:
                design.write_text(moved_design(design.read_text(), str(options.destination), options.copy))
            except (OSError, ValueError, json.JSONDecodeError) as error:
                sys.exit(f"eco_source: {name}: {error}")

        # only files whose content differs are written, so that later stages see the same dates
        written = 0
        new_files = {path.relative_to(staged) for path in staged.rglob("*") if path.is_file()}
        for relative in sorted(new_files):
            target = options.destination / relative
            content = (staged / relative).read_bytes()
            if not target.is_file() or target.read_bytes() != content:
                target.parent.mkdir(parents=True, exist_ok=True)
                target.write_bytes(content)
                written += 1
        removed = 0
        if options.destination.is_dir():
            for path in sorted(options.destination.rglob("*")):
                if path.is_file() and path.relative_to(options.destination) not in new_files:
                    path.unlink()
                    removed += 1
        print(f"eco_source: {len(new_files)} files in {options.destination}, {written} written, {removed} removed")


if __name__ == "__main__":
    main()
