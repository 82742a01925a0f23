import datetime
import hashlib
import os
import subprocess
import sys

listing, root = sys.argv[1], sys.argv[2]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_of(source):
    if source.startswith("commit:"):
        return "commit " + git("log", "-1", "--format=%h %cs", "--", source[len("commit:"):])
    folder, name = os.path.split(source)
    stage = name.rsplit(".", 1)[0]
    if os.path.basename(folder) != "logs":
        stage = os.path.basename(folder) + "/" + stage
    date = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    return f"{stage} {date:%Y-%m-%d %H:%M}"


rows = []
for line in open(listing):
    if line.strip():
        name, target, source = line.split()
        path = os.path.join(root, name)
        rows.append((name, str(os.path.getsize(path)), target, run_of(source), digest(path)))

head = git("rev-parse", "--short", "HEAD")
local = "" if not git("status", "--porcelain", "--untracked-files=no") else ", with local changes"
print(f"Kittentails-TMUX hand-off, written by make handoff at commit {head}{local}.")
print("Run: the stage of the log that the file's run wrote, or its folder and name outside a logs folder, and the")
print("log's date (UTC), or the commit of a committed file. The SS and FF parasitics of a level are one extraction,")
print("because the kit has a single set of extraction rules.")
print()
titles = ("File", "Bytes", "Target", "Run", "SHA-256")
widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
for row in [titles, tuple("-" * width for width in widths)] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
