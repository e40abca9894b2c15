import hashlib
import os
import subprocess
import sys

folder, work = sys.argv[1:3]


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
files = sorted(
    os.path.relpath(os.path.join(root, name), folder)
    for root, _, names in os.walk(folder)
    for name in names
    if not name.startswith("MANIFEST")
)
if not files:
    sys.exit(f"handoff_manifest: no files in {folder}")

print("# Bosten-WCE hand-off views, listed by scripts/handoff_manifest.py")
print(f"# commit {git('rev-parse', 'HEAD').strip()}")
if changed:
    print(f"# working tree not clean: {len(changed)} tracked files changed ({', '.join(line[3:] for line in changed)})")
else:
    print("# working tree clean")
for level in sorted(os.listdir(work)):
    for line in open(os.path.join(work, level, "sources.sha")).read().splitlines():
        digest, path = line.split(None, 1)
        if path.endswith("/6_final.odb"):
            print(f"# {level} from the layout with sha256 {digest}")
print(f"# {len(files)} files; check them with 'sha256sum -c MANIFEST' in this folder")
print()
for name in files:
    print(f"{sha256(os.path.join(folder, name))}  {name}")
