import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a level's hand-off folder.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="the level's full sign-off run")
    parser.add_argument("--layout", nargs="+", required=True,
                        help="layout files that the sign-off run must have read, as recorded in its report")
    parser.add_argument("--copy", nargs="*", default=[], metavar="FILE=SOURCE",
                        help="files that are copies of their source")
    parser.add_argument("--made", nargs="*", default=[], metavar="FILE=SOURCE",
                        help="files written here from their source")
    arguments = parser.parse_args()
    failures = []

    # SIGN-OFF RUN
    # The hand-off is only of the layout that the run read.
    report_path = os.path.join(arguments.run, "report.json")
    with open(report_path) as file:
        report = json.load(file)
    recorded = report.get("inputs", {})
    for path in arguments.layout:
        if path not in recorded:
            failures.append(f"{path} is not among the inputs of {report_path}")
        elif recorded[path] != sha256(path):
            failures.append(f"{path} has changed since the sign-off run {arguments.run}")

    # FILES
    rows = []
    for kind, pairs in (("copy", arguments.copy), ("made", arguments.made)):
        for pair in pairs:
            name, source = pair.split("=", 1)
            path = os.path.join(arguments.folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"{path} is missing or empty")
                continue
            digest = sha256(path)
            if kind == "copy" and digest != sha256(source):
                failures.append(f"{path} differs from its source {source}")
            rows.append((name, os.path.getsize(path), digest, source))
    listed = {row[0] for row in rows} | {"manifest.tsv"}
    for name in sorted(os.listdir(arguments.folder)):
        if name not in listed:
            failures.append(f"{name} in {arguments.folder} is not listed")

    if failures:
        for failure in failures:
            print(f"FAIL manifest: {failure}")
        sys.exit(1)

    # MANIFEST
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=12")
    output = os.path.join(arguments.folder, "manifest.tsv")
    with open(output + ".new", "w") as file:
        file.write(f"# level\t{arguments.level}\n")
        file.write(f"# commit\t{described}\t{commit}\n")
        file.write(f"# sign-off run\t{arguments.run}\tverdict {report.get('verdict')}\t"
                   f"report.json {sha256(report_path)}\n")
        file.write("file\tbytes\tsha256\tsource\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")
    os.replace(output + ".new", output)
    print(f"manifest: {output}, {len(rows)} files at {described}, sign-off run {arguments.run} ({report.get('verdict')})")


if __name__ == "__main__":
    main()
