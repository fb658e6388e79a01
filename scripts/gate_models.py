import argparse
import os
import re
import sys
from pathlib import Path

MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.M)
THRESHOLDS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="cell models of the kit for gate-level simulation, in every threshold flavour")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--project-models", nargs="*", type=Path, default=[])
    options = parser.parse_args()

    platform_dir = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    model_dir = platform_dir / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing or len(sources) < 6:
        sys.exit(f"gate_models: kit cell models missing in {model_dir}: {missing or 'too few files'}")

    # the project's own models replace the kit's of the same name
    replaced = set()
    for model in options.project_models:
        replaced.update(MODULE_RE.findall(model.read_text()))

    options.out_dir.mkdir(parents=True, exist_ok=True)
    written = [str(model.resolve()) for model in options.project_models]
    for source in sources:
        text = source.read_text()
        for threshold in THRESHOLDS:
            # the kit has models for the regular threshold only; the other flavours have the same function
            flavour = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            for name in replaced:
                flavour = re.sub(rf"(`celldefine\s*)?\bmodule\s+{name}\b.*?\bendmodule\b(\s*`endcelldefine)?", "", flavour, flags=re.S)
            target = options.out_dir / f"{source.stem}_{threshold}.v"
            target.write_text(flavour)
            written.append(str(target.resolve()))

    # the cells and the project's models for netlists, the project's models alone for the RTL
    (options.out_dir / "models.f").write_text("\n".join(written) + "\n")
    (options.out_dir / "project_models.f").write_text("".join(f"{model.resolve()}\n" for model in options.project_models))


if __name__ == "__main__":
    main()
