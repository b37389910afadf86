# Release 1.1 stage input stamps

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ENGINE_STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
TOP_STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]
RELEASE_COMMIT = "a4bf838"

# Tracked files of release 1.1 that no build step reads
NOT_INPUTS = ("doc/", "runs/", "model/", ".ci/", "README.md", ".gitignore")

EMPTY_SHA256 = hashlib.sha256(b"").hexdigest()
TOP_STAMP_LINE = re.compile(r"^([0-9a-f]{32})  (/.+)$")
ENGINE_KEY_LINE = re.compile(r"^[0-9a-f]{64}\n$")
ASSIGNMENT = re.compile(r"^(?:[^:#=\s][^:#=]*:\s*)?(?:(?:export|override)\s+)*([A-Za-z_][A-Za-z0-9_.-]*)\s*(?:[:+?!]|::)?=")
RULE = re.compile(r"^([^:#=\s][^:#=]*?)\s*::?(?!=)")
INCLUDE = re.compile(r"^-?include\s+(.+)$")


class CannotRun(Exception):
    pass


def digest(path, kind):
    hasher = hashlib.new(kind)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def digest_or_none(path, kind):
    return digest(path, kind) if Path(path).is_file() else None


# Ask make for the lists, so that wildcards and design.json resolve as in a build
def make_lists(root):
    queries = {"engine_line": "$(ENGINE_ORFS_ARGS) $(ENGINE_RTL)",
               "engine_stamps": "$(ENGINE_STAMPS)",
               "engine_config": "$(ENGINE_CONFIG)",
               "engine_abstract_from": "$(ENGINE_ABSTRACT_FROM)",
               "engine_input_abstract": "$(ENGINE_ABSTRACT_INPUTS) $(ENGINE_SDC) $(ENGINE_STAMPS)/abstract.settings",
               "engine_section_abstract": "$(ENGINE_SECTION_abstract)",
               "top_root": "$(TOP_ROOT)",
               "top_stamps": "$(TOP_STAMPS)",
               "top_config": "$(TOP_CONFIG)"}
    for stage in ENGINE_STAGES:
        queries["engine_input_" + stage] = "$(ENGINE_%s_INPUTS) $(ENGINE_STAMPS)/%s.settings" % (stage.upper(), stage)
        queries["engine_section_" + stage] = "$(ENGINE_SECTION_%s)" % stage
    for stage in TOP_STAGES:
        queries["top_input_" + stage] = "$(TOP_%s_INPUTS)" % stage.upper()
        queries["top_section_" + stage] = "$(TOP_SECTION_%s)" % stage
    text = "include flow/cfar_engine.mk\ninclude flow/angle_cfar.mk\n"
    text += "".join("$(info @@%s@@%s)\n" % item for item in queries.items())
    text += ".PHONY: stamps-print\nstamps-print: ;\n"

    # Drop overrides of the calling make, since the release build used the defaults
    environment = {name: value for name, value in os.environ.items()
                   if not name.startswith(("MAKE", "MFLAGS", "ENGINE_", "TOP_"))}
    result = subprocess.run(["make", "-r", "-R", "-s", "--no-print-directory", "-C", str(root), "-f", "-",
                             "stamps-print"], input=text, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise CannotRun("make could not read the flow files of %s:\n%s" % (root, result.stderr))
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^@@(\w+)@@(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2)
    missing = sorted(set(queries) - set(values))
    if missing:
        raise CannotRun("make gave no value for %s in %s" % (", ".join(missing), root))
    return values


# Cut the config as sed -n '1,/^# SECTION/p' does
def settings_text(config, section):
    if re.search(r"[.\[\]*\\^$]", section):
        raise CannotRun("section heading %r is not plain text" % section)
    lines = Path(config).read_bytes().splitlines(keepends=True)
    heading = re.compile(("^# " + re.escape(section)).encode())
    kept = lines[:1]
    for line in lines[1:]:
        kept.append(line)
        if heading.match(line):
            break
    return b"".join(kept)


def engine_key(previous, entries, line):
    text = previous
    for path, value in entries:
        if value is not None:
            text += ("%s  %s\n" % (value, path)).encode()
    text += ("%s  /dev/null\n" % EMPTY_SHA256).encode()
    text += (line + "\n").encode()
    return hashlib.sha256(text).hexdigest()


def read_key(path):
    if not path.is_file():
        raise CannotRun("no stamp %s" % path)
    content = path.read_bytes()
    if not ENGINE_KEY_LINE.match(content.decode(errors="replace")):
        raise CannotRun("can't parse %s" % path)
    return content


def read_top_stamp(path):
    if not path.is_file():
        raise CannotRun("no stamp %s" % path)
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = TOP_STAMP_LINE.match(line)
        if not match:
            raise CannotRun("can't parse line %d of %s: %r" % (number, path, line))
        entries.append((match.group(2), match.group(1)))
    if not entries:
        raise CannotRun("%s is empty" % path)
    return entries


def relative(path, root):
    root = str(root).rstrip("/") + "/"
    if not path.startswith(root):
        raise CannotRun("%s is not under %s" % (path, root))
    return path[len(root):]


class Report:
    def __init__(self):
        self.changed = []

    def stage(self, name, differences, note=""):
        if differences:
            self.changed.append(name)
            print("%-16s changed%s" % (name, note))
            for difference in differences:
                print("    " + difference)
        else:
            print("%-16s unchanged%s" % (name, note))


def compare_file(name, current, reference, kind="sha256"):
    ours = digest_or_none(current, kind)
    theirs = digest_or_none(reference, kind)
    if ours is None and theirs is None:
        return "%s: in neither checkout" % name
    if ours is None:
        return "%s: missing in the checkout" % name
    if theirs is None:
        return "%s: not in the reference clone" % name
    return None if ours == theirs else "%s: content differs" % name


# Engine keys of every stage, each on the reference's previous key
def check_engine(checkout, lists, reference, clone, clone_lists, report):
    stamps = reference / "cfar_engine" / "stamps"
    config = checkout / lists["engine_config"]
    clone_config = clone / clone_lists["engine_config"]
    stamp_dir = lists["engine_stamps"]
    covered = set()
    print("engine: keys in %s" % stamps)

    stages = [(stage, ENGINE_STAGES[index - 1] if index else None) for index, stage in enumerate(ENGINE_STAGES)]
    if (stamps / "abstract.key").is_file():
        stages.append(("abstract", lists["engine_abstract_from"]))
    else:
        print("engine: no abstract key, since a release writes the engine's views with engine-views "
              "after its ECO and never runs engine-abstract; write_views.tcl and pin_antennas.py "
              "are compared with the unstamped files")

    for stage, previous_stage in stages:
        stored = read_key(stamps / ("%s.key" % stage)).decode().strip()
        previous = read_key(stamps / ("%s.key" % previous_stage)) if previous_stage else b""
        inputs = lists["engine_input_" + stage].split()
        clone_inputs = clone_lists["engine_input_" + stage].split()
        settings_path = "%s/%s.settings" % (stamp_dir, stage)
        section = lists["engine_section_" + stage]

        # Recompute the key from the checkout
        settings = settings_text(config, section)
        if settings == config.read_bytes():
            covered.add(lists["engine_config"])
        entries = []
        for path in inputs:
            if path == settings_path:
                entries.append((path, hashlib.sha256(settings).hexdigest()))
            else:
                covered.add(path)
                entries.append((path, digest_or_none(checkout / path, "sha256")))
        key = engine_key(previous, entries, lists["engine_line"])

        # Reproduce the stored key from the reference clone and build
        stored_settings = stamps / ("%s.settings" % stage)
        if not stored_settings.is_file():
            raise CannotRun("no settings %s" % stored_settings)
        clone_entries = []
        for path in clone_inputs:
            source = stored_settings if path == settings_path else clone / path
            clone_entries.append((path, digest_or_none(source, "sha256")))
        reproduced = engine_key(previous, clone_entries, clone_lists["engine_line"]) == stored

        # Name what differs from the reference clone
        differences = []
        if lists["engine_line"] != clone_lists["engine_line"]:
            differences.append("make arguments and RTL list: %r against %r"
                               % (lists["engine_line"], clone_lists["engine_line"]))
        if inputs != clone_inputs:
            differences.append("input list: %s against %s" % (" ".join(inputs), " ".join(clone_inputs)))
        for path in inputs:
            if path != settings_path:
                difference = compare_file(path, checkout / path, clone / path)
                if difference:
                    differences.append(difference)
        if settings != stored_settings.read_bytes():
            differences.append("%s: cut of %s differs from the reference's" % (settings_path, lists["engine_config"]))
        if settings_text(clone_config, section) != stored_settings.read_bytes():
            print("engine %s: note, the reference clone's config does not give the stored settings" % stage)

        if reproduced:
            if key != stored and not differences:
                differences.append("key %s against %s, with no input found to differ" % (key[:12], stored[:12]))
            if key == stored and differences:
                differences.append("key matches although inputs differ: recomputation is wrong")
            report.stage("engine " + stage, differences,
                         ", key %s as stored, which the reference clone reproduces" % key[:12] if key == stored
                         else ", key %s against the stored %s" % (key[:12], stored[:12]))
        else:
            report.stage("engine " + stage, differences,
                         ", by input checksums only: the stored key was not reproduced from the reference clone")
    first = next((stage for stage, _ in stages if "engine " + stage in report.changed), None)
    if first:
        print("engine: a rebuild also runs every stage after %s, since each key holds the key before it" % first)
    return covered


# Top stamps, entry by entry under the checkout's own root
def check_top(checkout, lists, reference, report):
    stamps = reference / "angle_cfar" / "stamps"
    root = lists["top_root"]
    covered = set()
    outputs = []
    clone_root = None
    print("top: stamps in %s" % stamps)

    for stage in TOP_STAGES:
        stamp = stamps / ("%s.md5" % stage)
        entries = read_top_stamp(stamp)
        settings_suffix = "/build/angle_cfar/stamps/%s.settings" % stage
        settings_entries = [path for path, _ in entries if path.endswith(settings_suffix)]
        if len(settings_entries) != 1:
            raise CannotRun("%s has no single %s entry" % (stamp, settings_suffix))
        stage_root = settings_entries[0][:-len(settings_suffix)]
        if clone_root not in (None, stage_root):
            raise CannotRun("%s names root %s, other stamps %s" % (stamp, stage_root, clone_root))
        clone_root = stage_root
        recorded = {relative(path, clone_root): value for path, value in entries}

        # Inputs of the checkout from make, settings written as the flow writes them
        settings_path = relative("%s/%s.settings" % (lists["top_stamps"], stage), root)
        settings = settings_text(lists["top_config"], lists["top_section_" + stage])
        if settings == Path(lists["top_config"]).read_bytes():
            covered.add(relative(lists["top_config"], root))
        current = {}
        for path in lists["top_input_" + stage].split():
            name = relative(path, root)
            if name == settings_path:
                current[name] = hashlib.md5(settings).hexdigest()
            elif not name.startswith("build/"):
                covered.add(name)
                current[name] = digest_or_none(path, "md5")

        # Engine views and GDS are build outputs, kept as the reference recorded them
        rebuilt = dict(current)
        for name, value in recorded.items():
            if name.startswith("build/") and name != settings_path:
                rebuilt[name] = value
                outputs.append((stage, name, value))

        differences = []
        for name in sorted(set(rebuilt) | set(recorded)):
            if name not in recorded:
                differences.append("%s: new input, not in the reference stamp" % name)
            elif name not in rebuilt:
                differences.append("%s: in the reference stamp, no longer an input" % name)
            elif rebuilt[name] is None:
                differences.append("%s: missing in the checkout" % name)
            elif rebuilt[name] != recorded[name]:
                differences.append("%s: content differs" % name)

        # Write the stamp as md5sum would in the reference's clone
        text = "".join("%s  %s/%s\n" % (rebuilt[name], clone_root, name)
                       for name in sorted(rebuilt) if rebuilt[name] is not None)
        same = text == stamp.read_text()
        if same and differences:
            differences.append("stamp text matches although entries differ: recomputation is wrong")
        if not same and not differences:
            differences.append("stamp text differs with no entry found to differ")
        count = "%d entr%s" % (len(recorded), "y" if len(recorded) == 1 else "ies")
        report.stage("top " + stage, differences, ", %s, stamp text identical" % count if same else ", " + count)
    return covered, outputs, Path(clone_root)


# Views and GDS recorded by the top stamps against the reference build's files
def check_outputs(outputs, reference):
    print("build outputs read by the top (not checkout inputs, not part of the verdict):")
    for stage, name, value in outputs:
        path = reference / name[len("build/"):]
        if not path.is_file():
            state = "absent from the reference build, not compared"
        elif digest(path, "md5") == value:
            state = "same as stamped"
        else:
            state = "differs from the stamp, rewritten after the top read it"
        print("    top %-9s %s: %s" % (stage, name, state))


def makefile_names(text):
    variables = set()
    targets = set()
    logical = re.sub(r"\\\n", " ", text)
    for line in logical.splitlines():
        if line.startswith("\t") or line.lstrip().startswith("#"):
            continue
        match = ASSIGNMENT.match(line)
        if match:
            variables.add(match.group(1))
            continue
        match = RULE.match(line)
        if match and not line.startswith(("define", "endef", "include", "-include", "ifeq", "ifneq", "ifdef",
                                          "ifndef", "else", "endif", "$(")):
            targets.update(name for name in match.group(1).split() if not name.startswith("."))
    return variables, targets


# Makefile without includes of files the reference lacks, and those files set nothing of release 1.1's
def compare_makefile(checkout, clone, release_makefiles):
    current = (checkout / "Makefile").read_text().splitlines()
    kept = []
    added = []
    for line in current:
        match = INCLUDE.match(line.strip())
        if match and not any((clone / name).exists() for name in match.group(1).split()):
            added.extend(match.group(1).split())
            continue
        kept.append(line)
    if kept != (clone / "Makefile").read_text().splitlines():
        return ["Makefile: content differs"]
    if not added:
        return []

    release_variables = set()
    release_targets = set()
    for name in release_makefiles:
        variables, targets = makefile_names((clone / name).read_text())
        release_variables |= variables
        release_targets |= targets

    differences = []
    queue = list(added)
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        if not (checkout / name).is_file():
            continue
        text = (checkout / name).read_text()
        variables, targets = makefile_names(text)
        for clash in sorted(variables & release_variables):
            differences.append("Makefile: %s sets release 1.1's variable %s" % (name, clash))
        for clash in sorted(targets & release_targets):
            differences.append("Makefile: %s defines release 1.1's target %s" % (name, clash))
        for line in re.sub(r"\\\n", " ", text).splitlines():
            match = INCLUDE.match(line.strip())
            if match:
                queue.extend(match.group(1).split())
    if not differences:
        print("    Makefile: same as the reference but for include of %s, which set none of release 1.1's "
              "variables or targets (%s read)" % (" ".join(added), " ".join(sorted(seen))))
    return differences


# Release 1.1 files that no stamp holds, by content against the reference clone
def check_unstamped(checkout, clone, covered, report):
    listing = subprocess.run(["git", "-C", str(checkout), "ls-tree", "-r", "--name-only", RELEASE_COMMIT],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.strip():
        raise CannotRun("can't list release 1.1's files at %s:\n%s" % (RELEASE_COMMIT, listing.stderr))
    release_files = [name for name in listing.stdout.splitlines() if not name.startswith(NOT_INPUTS)]
    unstamped = [name for name in release_files if name not in covered]
    release_makefiles = [name for name in release_files if name == "Makefile" or name.endswith(".mk")]
    print("unstamped: %d of release 1.1's %d input files at %s are in no stamp, compared with %s"
          % (len(unstamped), len(release_files), RELEASE_COMMIT, clone))

    differences = []
    for name in unstamped:
        if name == "Makefile":
            differences.extend(compare_makefile(checkout, clone, release_makefiles))
            continue
        difference = compare_file(name, checkout / name, clone / name)
        if difference:
            differences.append(difference)
    for group in sorted({name.rsplit("/", 1)[0] if "/" in name else "." for name in unstamped}):
        names = [name.rsplit("/", 1)[-1] for name in unstamped
                 if (name.rsplit("/", 1)[0] if "/" in name else ".") == group]
        print("    %s: %s" % (group, " ".join(names)))
    report.stage("unstamped", differences, ", %d files" % len(unstamped))


def main():
    parser = argparse.ArgumentParser(description="Compare release 1.1's stage inputs with a release build's stamps")
    parser.add_argument("--reference", required=True, help="build folder of the release run")
    parser.add_argument("--checkout", default=str(Path(__file__).resolve().parent.parent))
    parser.add_argument("--clone", help="checkout that built the reference, by default the root its stamps name")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    checkout = Path(args.checkout).resolve()
    reference = Path(args.reference)
    report = Report()
    try:
        if not reference.is_dir():
            raise CannotRun("no reference build folder %s" % reference)
        print("stamps-1v1: checkout %s, reference %s" % (checkout, reference))
        lists = make_lists(checkout)

        # Top first, since its stamps name the clone
        top_covered, outputs, clone = check_top(checkout, lists, reference, report)
        if args.clone:
            clone = Path(args.clone)
        if not clone.is_dir():
            raise CannotRun("no reference clone %s" % clone)
        print("reference clone %s" % clone)
        clone_lists = make_lists(clone)

        engine_covered = check_engine(checkout, lists, reference, clone, clone_lists, report)
        covered = engine_covered | top_covered
        check_unstamped(checkout, clone, covered, report)
        check_outputs(outputs, reference)
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print("stamps-1v1: FAIL, can't check: %s" % error)
        return 2

    if report.changed:
        print("stamps-1v1: FAIL, changed: %s" % ", ".join(report.changed))
        return 1
    print("stamps-1v1: PASS, release 1.1's stage inputs equal the reference build's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
